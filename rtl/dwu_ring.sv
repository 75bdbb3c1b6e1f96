// ----------------------------------------------------------------------
// dwu_ring.sv
// Register ring node and ring-side registers
// ----------------------------------------------------------------------
module dwu_ring (
  input  logic         rg_clk,
  input  logic         rst_n,

  input  logic         rg_in_valid,
  input  logic         rg_in_write,
  input  logic         rg_in_ack,
  input  logic [3:0]   rg_in_node,
  input  logic [7:0]   rg_in_addr,
  input  logic [31:0]  rg_in_data,
  output logic         rg_out_valid,
  output logic         rg_out_write,
  output logic         rg_out_ack,
  output logic [3:0]   rg_out_node,
  output logic [7:0]   rg_out_addr,
  output logic [31:0]  rg_out_data,

  output logic         update_req_toggle,
  output logic         update_valid,
  output logic [4:0]   update_index,
  output logic [31:0]  update_data,
  output logic         command_req_toggle,
  output logic [1:0]   command_code,
  output logic [2:0]   command_data,

  input  logic         update_ack_toggle,
  input  logic         command_ack_toggle,
  input  logic         config_needed,
  input  logic         core_in_reset,
  input  logic [255:0] snapshot_counters,
  input  logic [2:0]   snapshot_errors
);

  // ====================================================================
  // Register map
  // ====================================================================
  localparam logic [31:0] ID_VALUE        = 32'h4457_0100;
  localparam logic [31:0] CLEAR_DEFAULT   = 32'h00FF_FFFF;
  localparam logic [16:0] DEPTH_DEFAULT   = 17'h000E9;
  localparam logic [15:0] STENCIL_DEFAULT = 16'hFFFF;

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_CLEAR_VALUE = 8'h02;
  localparam logic [7:0]  ADDR_STATUS      = 8'h03;
  localparam logic [7:0]  ADDR_SNAPSHOT    = 8'h04;
  localparam logic [7:0]  ADDR_ERROR_CLEAR = 8'h05;
  localparam logic [4:0]  PAGE_DEPTH       = 5'b00010;
  localparam logic [4:0]  PAGE_STENCIL     = 5'b00011;
  localparam logic [4:0]  PAGE_COUNTER     = 5'b00100;

  localparam int          REGISTERS        = 18;
  localparam logic [1:0]  CODE_SNAPSHOT    = 2'd1;
  localparam logic [1:0]  CODE_CLEAR       = 2'd2;

  // ====================================================================
  // Core status
  // ====================================================================
  logic update_ack_sync;
  logic command_ack_sync;
  logic config_needed_sync;
  logic core_in_reset_sync;

  dwu_sync #(.WIDTH(4)) u_status_sync (
    .clk   (rg_clk),
    .rst_n (rst_n),
    .d     ({core_in_reset, config_needed, command_ack_toggle, update_ack_toggle}),
    .q     ({core_in_reset_sync, config_needed_sync, command_ack_sync, update_ack_sync})
  );

  // ====================================================================
  // Packet decode
  // ====================================================================
  logic       execute;
  logic       write_hit;
  logic       read_hit;
  logic [2:0] slot;
  logic       page_depth;
  logic       page_stencil;
  logic       page_counter;

  assign execute      = rg_in_valid & ~rg_in_ack & (rg_in_node == 4'd0);
  assign write_hit    = execute & rg_in_write;
  assign read_hit     = execute & ~rg_in_write;
  assign slot         = rg_in_addr[2:0];
  assign page_depth   = rg_in_addr[7:3] == PAGE_DEPTH;
  assign page_stencil = rg_in_addr[7:3] == PAGE_STENCIL;
  assign page_counter = rg_in_addr[7:3] == PAGE_COUNTER;

  // ====================================================================
  // Registers
  // ====================================================================
  logic                 control;
  logic [31:0]          clear_value;
  logic [16:0]          state_depth   [8];
  logic [15:0]          state_stencil [8];
  logic [REGISTERS-1:0] written;

  always_comb begin
    written = '0;
    if (write_hit) begin
      written[0] = rg_in_addr == ADDR_CONTROL;
      written[1] = rg_in_addr == ADDR_CLEAR_VALUE;
      if (page_depth) begin
        written[2 + 32'(slot)] = 1'b1;
      end
      if (page_stencil) begin
        written[10 + 32'(slot)] = 1'b1;
      end
    end
  end

  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      control     <= 1'b1;
      clear_value <= CLEAR_DEFAULT;
    end else begin
      if (written[0]) begin
        control <= rg_in_data[0];
      end
      if (written[1]) begin
        clear_value <= rg_in_data;
      end
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_state
    always_ff @(posedge rg_clk) begin
      if (!rst_n) begin
        state_depth[n]   <= DEPTH_DEFAULT;
        state_stencil[n] <= STENCIL_DEFAULT;
      end else begin
        if (written[2+n]) begin
          state_depth[n] <= rg_in_data[16:0];
        end
        if (written[10+n]) begin
          state_stencil[n] <= rg_in_data[15:0];
        end
      end
    end
  end

  // ====================================================================
  // Update sender
  // ====================================================================
  logic [REGISTERS-1:0] dirty;
  logic [REGISTERS-1:0] round_left;
  logic [REGISTERS-1:0] candidates;
  logic [REGISTERS-1:0] after_last;
  logic [REGISTERS-1:0] dirty_after;
  logic [REGISTERS-1:0] taken;
  logic [4:0]           next_index;
  logic [4:0]           last_index;
  logic [31:0]          next_data;
  logic                 update_loaded;
  logic                 update_busy;
  logic                 start;
  logic                 round_open;
  logic [1:0]           settle_count;
  logic                 resend;

  assign update_busy = (update_req_toggle != update_ack_sync) | update_loaded;
  assign start       = ~update_busy & (|dirty);

  // Registers after the last one sent
  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      after_last[i] = 5'(i) > last_index;
    end
  end

  // A resend round goes ahead of other writes, in index order. Other dirty
  // registers take turns from the one after the last sent, so a register
  // written again and again cannot hold the rest back.
  assign dirty_after = dirty & after_last;
  assign candidates  = (|round_left) ? round_left : ((|dirty_after) ? dirty_after : dirty);

  // Lowest candidate first
  always_comb begin
    next_index = '0;
    for (int i = REGISTERS - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        next_index = 5'(i);
      end
    end
  end

  always_comb begin
    if (next_index == 5'd0) begin
      next_data = {31'd0, control};
    end else if (next_index == 5'd1) begin
      next_data = clear_value;
    end else if (next_index < 5'd10) begin
      next_data = {15'd0, state_depth[3'(next_index - 5'd2)]};
    end else begin
      next_data = {16'd0, state_stencil[3'(next_index - 5'd10)]};
    end
  end

  always_comb begin
    taken = '0;
    if (start) begin
      taken[next_index] = 1'b1;
    end
  end

  // A round stays open until its last update is acknowledged, and the next
  // one waits three more clocks, so that the core's config_needed has had
  // time to fall through the synchronizer. Writes never hold a round off.
  assign resend = config_needed_sync & ~round_open & (settle_count == 2'd3);

  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      dirty        <= '0;
      round_left   <= '0;
      round_open   <= 1'b0;
      settle_count <= '0;
      last_index   <= 5'(REGISTERS - 1);
    end else begin
      dirty      <= (dirty & ~taken) | written | {REGISTERS{resend}};
      round_left <= (round_left & ~taken) | {REGISTERS{resend}};
      if (resend) begin
        round_open <= 1'b1;
      end else if (~(|round_left) & ~update_busy) begin
        round_open <= 1'b0;
      end
      if (round_open) begin
        settle_count <= '0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
      if (start) begin
        last_index <= next_index;
      end
    end
  end

  // The payload is loaded one clock ahead of its toggle and then held.
  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      update_req_toggle <= 1'b0;
      update_valid      <= 1'b0;
      update_loaded     <= 1'b0;
    end else begin
      update_loaded <= start;
      if (start) begin
        update_valid <= 1'b1;
      end
      if (update_loaded) begin
        update_req_toggle <= ~update_req_toggle;
      end
    end
  end

  always_ff @(posedge rg_clk) begin
    if (start) begin
      update_index <= next_index;
      update_data  <= next_data;
    end
  end

  // ====================================================================
  // Command sender
  // ====================================================================
  logic       snapshot_request;
  logic [2:0] clear_request;
  logic       command_loaded;
  logic       command_busy;
  logic       command_in_flight;
  logic       command_done;
  logic       send_clear;
  logic       send_snapshot;
  logic       snapshot_written;
  logic [2:0] clear_written;
  logic       snapshot_valid;
  logic       snapshot_readable;
  logic       snapshot_first;

  assign command_busy     = (command_req_toggle != command_ack_sync) | command_loaded;
  assign command_done     = command_in_flight & (command_req_toggle == command_ack_sync);
  assign send_clear       = ~command_busy & (|clear_request) & ~(snapshot_request & snapshot_first);
  assign send_snapshot    = ~command_busy & snapshot_request & (snapshot_first | ~(|clear_request));
  assign snapshot_written = write_hit & (rg_in_addr == ADDR_SNAPSHOT);
  assign clear_written    = (write_hit & (rg_in_addr == ADDR_ERROR_CLEAR)) ? rg_in_data[2:0] : 3'd0;

  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      snapshot_request   <= 1'b0;
      clear_request      <= '0;
      command_loaded     <= 1'b0;
      command_in_flight  <= 1'b0;
      command_req_toggle <= 1'b0;
      command_code       <= '0;
      command_data       <= '0;
      snapshot_first     <= 1'b0;
    end else begin
      // Waiting commands cross in the order written, so a snapshot taken
      // before an error clear still shows the errors.
      if (snapshot_written & ~snapshot_request) begin
        snapshot_first <= ~(|clear_request);
      end else if ((|clear_written) & ~(|clear_request)) begin
        snapshot_first <= snapshot_request;
      end
      snapshot_request <= (snapshot_request & ~send_snapshot) | snapshot_written;
      clear_request    <= (send_clear ? 3'd0 : clear_request) | clear_written;
      command_loaded   <= send_clear | send_snapshot;
      if (send_clear) begin
        command_code <= CODE_CLEAR;
        command_data <= clear_request;
      end
      if (send_snapshot) begin
        command_code <= CODE_SNAPSHOT;
        command_data <= '0;
      end
      if (command_loaded) begin
        command_req_toggle <= ~command_req_toggle;
        command_in_flight  <= 1'b1;
      end else if (command_done) begin
        command_in_flight <= 1'b0;
      end
    end
  end

  // ====================================================================
  // Snapshot view
  // ====================================================================
  // The core's snapshot is read only while no snapshot is being taken and the
  // core has not been reset since the last one, so the captured bits never
  // change under the ring.
  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      snapshot_valid <= 1'b0;
    end else if (core_in_reset_sync | config_needed_sync | send_snapshot) begin
      snapshot_valid <= 1'b0;
    end else if (command_done & (command_code == CODE_SNAPSHOT)) begin
      snapshot_valid <= 1'b1;
    end
  end

  assign snapshot_readable = snapshot_valid & ~core_in_reset_sync;

  // ====================================================================
  // Read data
  // ====================================================================
  logic [31:0] status;
  logic [31:0] read_value;
  logic        update_pending;
  logic        snapshot_pending;

  assign update_pending   = update_busy | (|dirty);
  assign snapshot_pending = snapshot_request | (command_busy & (command_code == CODE_SNAPSHOT));

  always_comb begin
    status       = '0;
    status[0]    = core_in_reset_sync;
    status[1]    = update_pending;
    status[2]    = snapshot_pending;
    status[10:8] = snapshot_readable ? snapshot_errors : 3'd0;
  end

  always_comb begin
    read_value = '0;
    if (rg_in_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end
    if (rg_in_addr == ADDR_CONTROL) begin
      read_value = {31'd0, control};
    end
    if (rg_in_addr == ADDR_CLEAR_VALUE) begin
      read_value = clear_value;
    end
    if (rg_in_addr == ADDR_STATUS) begin
      read_value = status;
    end
    if (page_depth) begin
      read_value = {15'd0, state_depth[slot]};
    end
    if (page_stencil) begin
      read_value = {16'd0, state_stencil[slot]};
    end
    if (page_counter & snapshot_readable) begin
      read_value = snapshot_counters[32*slot +: 32];
    end
  end

  // ====================================================================
  // Packet out
  // ====================================================================
  always_ff @(posedge rg_clk) begin
    if (!rst_n) begin
      rg_out_valid <= 1'b0;
      rg_out_write <= 1'b0;
      rg_out_ack   <= 1'b0;
      rg_out_node  <= '0;
      rg_out_addr  <= '0;
      rg_out_data  <= '0;
    end else begin
      rg_out_valid <= rg_in_valid;
      rg_out_write <= rg_in_write;
      rg_out_ack   <= rg_in_ack | execute;
      rg_out_node  <= (rg_in_valid & ~rg_in_ack & ~execute) ? rg_in_node - 4'd1 : rg_in_node;
      rg_out_addr  <= rg_in_addr;
      rg_out_data  <= read_hit ? read_value : rg_in_data;
    end
  end

endmodule
