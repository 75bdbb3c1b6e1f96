// ----------------------------------------------------------------------
// dwu_tile_port.sv
// Tile buffer commands with clear, load and store
// ----------------------------------------------------------------------
module dwu_tile_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_ready,
  input  logic [31:0]  clear_value,

  input  logic         tp_cmd_valid,
  output logic         tp_cmd_ready,
  input  logic [1:0]   tp_cmd_op,
  input  logic         tp_ld_valid,
  output logic         tp_ld_ready,
  input  logic [127:0] tp_ld_data,
  output logic         tp_st_valid,
  input  logic         tp_st_ready,
  output logic [127:0] tp_st_data,

  output logic [1:0]   buffer_ready,
  output logic [1:0]   tile_owns,
  input  logic         tile_closed,
  input  logic         tile_closed_buffer,
  input  logic [1:0]   buffer_busy,

  output logic         tile_read,
  output logic         tile_read_buffer,
  output logic         tile_read_bank,
  output logic [6:0]   tile_read_addr,
  input  logic [127:0] tile_read_data,
  output logic         tile_write,
  output logic         tile_write_buffer,
  output logic         tile_write_bank,
  output logic [6:0]   tile_write_addr,
  output logic [127:0] tile_write_data,

  output logic         command_done,
  input  logic         error_clear,
  output logic         release_error
);

  localparam logic [1:0] OP_CLEAR   = 2'd0;
  localparam logic [1:0] OP_LOAD    = 2'd1;
  localparam logic [1:0] OP_STORE   = 2'd2;

  // ====================================================================
  // State
  // ====================================================================
  logic [1:0]   prepared;
  logic [1:0]   closed;
  logic         prepare_buffer;
  logic         release_buffer;

  logic         read_active;
  logic         read_buffer;
  logic [8:0]   read_index;
  logic         read_go;

  logic         write_active;
  logic         write_buffer;
  logic         write_clear;
  logic [8:0]   write_index;
  logic         write_go;
  logic         write_finish;

  logic [1:0]   load_count;
  logic         load_pop;

  logic         store_pop;
  logic [1:0]   store_pending;

  // ====================================================================
  // Command port
  // ====================================================================
  // The command on the port is sampled first, and tp_cmd_ready rises for
  // one clock only once that command can start. A command is therefore taken
  // exactly when it starts, and held with tp_cmd_ready low until then.
  logic       command_valid;
  logic [1:0] command_op;
  logic       command_take;
  logic       taken_last;
  logic       is_prepare;
  logic       is_store;
  logic       nothing_to_release;
  logic       finished;
  logic       applicable;
  logic       prepare_take;
  logic       store_take;
  logic       release_take;
  logic       empty_take;

  assign is_prepare         = ~command_op[1];
  assign is_store           = command_op == OP_STORE;
  assign nothing_to_release = ~prepared[release_buffer] & ~(write_active & (write_buffer == release_buffer));
  assign finished           = prepared[release_buffer] & closed[release_buffer] & ~buffer_busy[release_buffer];

  always_comb begin
    if (is_prepare) begin
      applicable = ~write_active & ~prepared[prepare_buffer];
    end else if (is_store) begin
      applicable = nothing_to_release | (finished & ~read_active);
    end else begin
      applicable = nothing_to_release | finished;
    end
  end

  // The master holds tp_cmd_valid until the transfer, so the sample stands for it.
  assign command_take = tp_cmd_ready & command_valid;
  assign prepare_take = command_take & is_prepare;
  assign empty_take   = command_take & ~is_prepare & nothing_to_release;
  assign release_take = command_take & ~is_prepare & ~nothing_to_release;
  assign store_take   = release_take & is_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op    <= OP_CLEAR;
      taken_last    <= 1'b0;
      tp_cmd_ready  <= 1'b0;
    end else begin
      command_valid <= tp_cmd_valid;
      command_op    <= tp_cmd_op;
      taken_last    <= command_take;
      tp_cmd_ready  <= command_valid & ~tp_cmd_ready & ~taken_last & applicable & config_ready;
    end
  end

  // ====================================================================
  // Buffers
  // ====================================================================
  // Prepares and releases each follow their own pointer, so buffers are
  // released strictly in tile order. A close is taken two clocks late, which
  // gives buffer_busy time to show the tile's last allocation.
  logic closing;
  logic closing_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing        <= 1'b0;
      closing_buffer <= 1'b0;
      prepared       <= '0;
      closed         <= '0;
      prepare_buffer <= 1'b0;
      release_buffer <= 1'b0;
    end else begin
      closing        <= tile_closed;
      closing_buffer <= tile_closed_buffer;
      if (write_finish) begin
        prepared[write_buffer] <= 1'b1;
      end
      if (closing) begin
        closed[closing_buffer] <= 1'b1;
      end
      if (prepare_take) begin
        prepare_buffer <= ~prepare_buffer;
      end
      if (release_take) begin
        prepared[release_buffer] <= 1'b0;
        closed[release_buffer]   <= 1'b0;
        release_buffer           <= ~release_buffer;
      end
    end
  end

  assign buffer_ready = prepared & ~closed;

  always_comb begin
    tile_owns = '0;
    if (read_active) begin
      tile_owns[read_buffer] = 1'b1;
    end
    if (write_active) begin
      tile_owns[write_buffer] = 1'b1;
    end
  end

  // ====================================================================
  // Store reads
  // ====================================================================
  // A prepare that overlaps the store of its buffer writes beat k only after
  // beat k has been read. When a write and a read fall on one bank, the write
  // goes first and the read waits a clock.
  logic same_buffer;
  logic bank_clash;

  assign same_buffer = read_active & write_active & (read_buffer == write_buffer);
  assign bank_clash  = same_buffer & write_go & (write_index[0] == read_index[0]);
  assign read_go     = read_active & ~read_index[8] & ((store_pending != 2'd3) | store_pop) & ~bank_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active      <= 1'b0;
      read_buffer      <= 1'b0;
      read_index       <= '0;
      tile_read        <= 1'b0;
      tile_read_buffer <= 1'b0;
      tile_read_bank   <= 1'b0;
      tile_read_addr   <= '0;
    end else begin
      if (store_take) begin
        read_active <= 1'b1;
        read_buffer <= release_buffer;
        read_index  <= '0;
      end else if (read_active & read_index[8]) begin
        read_active <= 1'b0;
      end else if (read_go) begin
        read_index <= read_index + 9'd1;
      end
      tile_read <= read_go;
      if (read_go) begin
        tile_read_buffer <= read_buffer;
        tile_read_bank   <= read_index[0];
        tile_read_addr   <= read_index[7:1];
      end
    end
  end

  // ====================================================================
  // Prepare writes
  // ====================================================================
  assign write_go     = write_active & ~write_index[8] & (write_clear | (load_count != 2'd0))
                      & (~same_buffer | (write_index != read_index));
  assign write_finish = write_active & write_index[8];
  assign load_pop     = write_go & ~write_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active      <= 1'b0;
      write_buffer      <= 1'b0;
      write_clear       <= 1'b0;
      write_index       <= '0;
      tile_write        <= 1'b0;
      tile_write_buffer <= 1'b0;
      tile_write_bank   <= 1'b0;
      tile_write_addr   <= '0;
    end else begin
      if (prepare_take) begin
        write_active <= 1'b1;
        write_buffer <= prepare_buffer;
        write_clear  <= command_op == OP_CLEAR;
        write_index  <= '0;
      end else if (write_finish) begin
        write_active <= 1'b0;
      end else if (write_go) begin
        write_index <= write_index + 9'd1;
      end
      tile_write <= write_go;
      if (write_go) begin
        tile_write_buffer <= write_buffer;
        tile_write_bank   <= write_index[0];
        tile_write_addr   <= write_index[7:1];
      end
    end
  end

  // ====================================================================
  // Load beats
  // ====================================================================
  // Beats are written straight from the port into two entries, enough for
  // one beat a clock behind the registered tp_ld_ready.
  logic [127:0] load_entry [2];
  logic         load_write_pointer;
  logic         load_read_pointer;
  logic         load_push;
  logic [8:0]   load_accepted;
  logic [1:0]   load_count_next;
  logic [8:0]   load_accepted_next;
  logic         loading_next;

  assign load_push          = tp_ld_valid & tp_ld_ready;
  assign load_count_next    = load_count + {1'b0, load_push} - {1'b0, load_pop};
  assign load_accepted_next = prepare_take ? 9'd0 : load_accepted + {8'd0, load_push};
  assign loading_next       = prepare_take ? (command_op == OP_LOAD) : (write_active & ~write_clear & ~write_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_write_pointer <= 1'b0;
      load_read_pointer  <= 1'b0;
      load_count         <= '0;
      load_accepted      <= '0;
      tp_ld_ready        <= 1'b0;
    end else begin
      if (load_push) begin
        load_write_pointer <= ~load_write_pointer;
      end
      if (load_pop) begin
        load_read_pointer <= ~load_read_pointer;
      end
      load_count    <= load_count_next;
      load_accepted <= load_accepted_next;
      tp_ld_ready   <= loading_next & ~load_accepted_next[8] & (load_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (load_push) begin
      load_entry[load_write_pointer] <= tp_ld_data;
    end
    if (write_go) begin
      tile_write_data <= write_clear ? {4{clear_value}} : load_entry[load_read_pointer];
    end
  end

  // ====================================================================
  // Store beats
  // ====================================================================
  // Read data arrives two clocks after the read is issued. store_pending
  // counts the output register, two skid entries and the reads in flight,
  // and a read is issued only while that count leaves room, so back-pressure
  // on tp_st_ready loses no beat.
  logic [127:0] store_entry [2];
  logic         store_write_pointer;
  logic         store_read_pointer;
  logic [1:0]   store_count;
  logic         read_arrive;
  logic         output_free;
  logic         skid_push;
  logic         skid_pop;
  logic [7:0]   store_beats;
  logic         store_finish;

  assign store_pop    = tp_st_valid & tp_st_ready;
  assign output_free  = ~tp_st_valid | store_pop;
  assign skid_pop     = output_free & (store_count != 2'd0);
  assign skid_push    = read_arrive & ~(output_free & (store_count == 2'd0));
  assign store_finish = store_pop & (store_beats == 8'd255);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_arrive         <= 1'b0;
      store_write_pointer <= 1'b0;
      store_read_pointer  <= 1'b0;
      store_count         <= '0;
      store_pending       <= '0;
      store_beats         <= '0;
      tp_st_valid         <= 1'b0;
    end else begin
      read_arrive   <= tile_read;
      store_count   <= store_count + {1'b0, skid_push} - {1'b0, skid_pop};
      store_pending <= store_pending + {1'b0, read_go} - {1'b0, store_pop};
      if (skid_push) begin
        store_write_pointer <= ~store_write_pointer;
      end
      if (skid_pop) begin
        store_read_pointer <= ~store_read_pointer;
      end
      if (store_pop) begin
        store_beats <= store_beats + 8'd1;
      end
      if (output_free) begin
        tp_st_valid <= (store_count != 2'd0) | read_arrive;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      store_entry[store_write_pointer] <= tile_read_data;
    end
    if (skid_pop) begin
      tp_st_data <= store_entry[store_read_pointer];
    end else if (output_free & read_arrive) begin
      tp_st_data <= tile_read_data;
    end
  end

  // ====================================================================
  // Completions
  // ====================================================================
  // Up to three commands can complete in one clock, and they are counted out
  // one a clock.
  logic [2:0] done_pending;
  logic [2:0] done_total;

  assign done_total = done_pending + {2'd0, write_finish} + {2'd0, store_finish}
                    + {2'd0, empty_take | (release_take & ~is_store)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pending <= '0;
      command_done <= 1'b0;
    end else begin
      done_pending <= done_total - {2'd0, done_total != 3'd0};
      command_done <= done_total != 3'd0;
    end
  end

  // ====================================================================
  // Release error
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_error <= 1'b0;
    end else if (empty_take) begin
      release_error <= 1'b1;
    end else if (error_clear) begin
      release_error <= 1'b0;
    end
  end

endmodule
