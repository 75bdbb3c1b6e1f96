// ----------------------------------------------------------------------
// dwu_config.sv
// Core copies of the ring registers
// ----------------------------------------------------------------------
module dwu_config (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         update_req_toggle,
  input  logic         update_valid,
  input  logic [4:0]   update_index,
  input  logic [31:0]  update_data,
  input  logic         command_req_toggle,
  input  logic [1:0]   command_code,
  input  logic [2:0]   command_data,

  output logic         update_ack_toggle,
  output logic         command_ack_toggle,
  output logic         config_needed,
  output logic         core_in_reset,

  output logic         config_ready,
  output logic [135:0] state_depth_table,
  output logic [127:0] state_stencil_table,
  output logic [31:0]  clear_value,
  output logic         counters_enable,
  output logic         snapshot_pulse,
  output logic [2:0]   error_clear
);

  localparam int          REGISTERS       = 18;
  localparam logic [31:0] CLEAR_DEFAULT   = 32'h00FF_FFFF;
  localparam logic [16:0] DEPTH_DEFAULT   = 17'h000E9;
  localparam logic [15:0] STENCIL_DEFAULT = 16'hFFFF;
  localparam logic [1:0]  CODE_SNAPSHOT   = 2'd1;
  localparam logic [1:0]  CODE_CLEAR      = 2'd2;

  // ====================================================================
  // Crossing
  // ====================================================================
  // The request synchronizers and the flops that follow them have no reset.
  // They keep tracking the ring through a core reset, so a request that
  // arrives during the reset is acknowledged and dropped, and nothing old is
  // taken up when the reset ends.
  logic update_req_sync;
  logic command_req_sync;
  logic update_seen;
  logic command_seen;
  logic command_seen_delay;

  dwu_sync #(.WIDTH(2)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({command_req_toggle, update_req_toggle}),
    .q     ({command_req_sync, update_req_sync})
  );

  // The command acknowledge trails by two clocks, so the snapshot has been
  // written before the ring can see the command done.
  always_ff @(posedge clk) begin
    update_seen        <= update_req_sync;
    command_seen       <= command_req_sync;
    command_seen_delay <= command_seen;
    command_ack_toggle <= command_seen_delay;
  end

  assign update_ack_toggle = update_seen;

  // ====================================================================
  // Register copies
  // ====================================================================
  logic                 load;
  logic                 command;
  logic [REGISTERS-1:0] received;
  logic [REGISTERS-1:0] received_next;
  logic [REGISTERS-1:0] select;

  // A held payload with update_valid low comes from a ring reset and is not loaded.
  assign load    = (update_req_sync != update_seen) & update_valid;
  assign command = command_req_sync != command_seen;

  always_comb begin
    select = '0;
    if (load && (update_index < 5'(REGISTERS))) begin
      select[update_index] = 1'b1;
    end
  end

  assign received_next = received | select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters_enable <= 1'b1;
      clear_value     <= CLEAR_DEFAULT;
    end else begin
      if (select[0]) begin
        counters_enable <= update_data[0];
      end
      if (select[1]) begin
        clear_value <= update_data;
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_depth_table[17*n +: 17]   <= DEPTH_DEFAULT;
        state_stencil_table[16*n +: 16] <= STENCIL_DEFAULT;
      end else begin
        if (select[2+n]) begin
          state_depth_table[17*n +: 17] <= update_data[16:0];
        end
        if (select[10+n]) begin
          state_stencil_table[16*n +: 16] <= update_data[15:0];
        end
      end
    end
  end

  // ====================================================================
  // Received registers
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received      <= '0;
      config_needed <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      received      <= received_next;
      config_needed <= ~&received_next;
      core_in_reset <= 1'b0;
    end
  end

  // One flop serves both, so that synthesis cannot put an inverter in front
  // of the ring's synchronizer by merging two complementary flops.
  assign config_ready = ~config_needed;

  // ====================================================================
  // Ring commands
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pulse <= 1'b0;
      error_clear    <= '0;
    end else begin
      snapshot_pulse <= command & (command_code == CODE_SNAPSHOT);
      error_clear    <= (command & (command_code == CODE_CLEAR)) ? command_data : 3'd0;
    end
  end

endmodule
