// ----------------------------------------------------------------------
// reset_tb.sv
// Control outputs known after reset, four-state
// ----------------------------------------------------------------------
`timescale 1ns/1ps

`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif
`ifndef DWU_TOP
`define DWU_TOP dwu
`endif

module reset_tb;

  localparam int ENTRY_BITS = $clog2(`DWU_QUEUE_ENTRIES);

  // ================================================================ clocks and resets

  localparam real PERIOD_NS      = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int  RESET_RING_CLOCKS = 8;
  localparam int  IDLE_RING_CLOCKS  = 40;

  localparam logic [7:0]  CLEAR_VALUE_ADDRESS = 8'h02;
  localparam logic [31:0] CLEAR_VALUE         = 32'h0012_3456;

  logic clk = 0;
  logic rg_clk = 0;

  // Both resets start unknown, as at power-up, before they are asserted.
  logic rst_n = 1'bx;
  logic rg_rst_n = 1'bx;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PERIOD_NS * 0.37);
    forever #(RING_PERIOD_NS / 2.0) rg_clk = ~rg_clk;
  end

  // ================================================================ design

  logic         rg_in_valid = 0;
  logic         rg_in_write = 0;
  logic         rg_in_ack = 0;
  logic [3:0]   rg_in_node = 0;
  logic [7:0]   rg_in_addr = 0;
  logic [31:0]  rg_in_data = 0;

  wire  [11:0]  scan_out;
  wire          qi_ready;
  wire          pk_valid;
  wire  [3:0]   pk_pass;
  wire  [3:0]   pk_cand;
  wire          pk_tentative;
  wire  [ENTRY_BITS-1:0] pk_entry;
  wire          cr_ready;
  wire          tp_cmd_ready;
  wire          tp_ld_ready;
  wire          tp_st_valid;
  wire  [127:0] tp_st_data;
  wire          rg_out_valid;
  wire          rg_out_write;
  wire          rg_out_ack;
  wire  [3:0]   rg_out_node;
  wire  [7:0]   rg_out_addr;
  wire  [31:0]  rg_out_data;

  `DWU_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rg_clk       (rg_clk),
    .rg_rst_n     (rg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out),
    .qi_valid     (1'b0),
    .qi_ready     (qi_ready),
    .qi_addr      (8'd0),
    .qi_depth     (96'd0),
    .qi_cov       (4'd0),
    .qi_sref      (8'd0),
    .qi_state     (3'd0),
    .qi_last      (1'b0),
    .pk_valid     (pk_valid),
    .pk_ready     (1'b1),
    .pk_pass      (pk_pass),
    .pk_cand      (pk_cand),
    .pk_tentative (pk_tentative),
    .pk_entry     (pk_entry),
    .cr_valid     (1'b0),
    .cr_ready     (cr_ready),
    .cr_entry     ({ENTRY_BITS{1'b0}}),
    .cr_kill      (4'd0),
    .tp_cmd_valid (1'b0),
    .tp_cmd_ready (tp_cmd_ready),
    .tp_cmd_op    (2'd0),
    .tp_ld_valid  (1'b0),
    .tp_ld_ready  (tp_ld_ready),
    .tp_ld_data   (128'd0),
    .tp_st_valid  (tp_st_valid),
    .tp_st_ready  (1'b1),
    .tp_st_data   (tp_st_data),
    .rg_in_valid  (rg_in_valid),
    .rg_in_write  (rg_in_write),
    .rg_in_ack    (rg_in_ack),
    .rg_in_node   (rg_in_node),
    .rg_in_addr   (rg_in_addr),
    .rg_in_data   (rg_in_data),
    .rg_out_valid (rg_out_valid),
    .rg_out_write (rg_out_write),
    .rg_out_ack   (rg_out_ack),
    .rg_out_node  (rg_out_node),
    .rg_out_addr  (rg_out_addr),
    .rg_out_data  (rg_out_data)
  );

  // ================================================================ checks

  wire [6:0] controls = {qi_ready, pk_valid, cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid,
                         rg_out_valid};

  string phase = "power-up";
  bit    checking = 0;
  int    errors = 0;
  int    samples = 0;
  bit    write_sent = 0;
  int    ring_returns = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.1f ns, %s: %s", $realtime, phase, message);
    end
  endtask

  // Outputs are sampled just ahead of each rising edge of either clock.
  task automatic sample();
    samples++;
    if ($isunknown(controls)) begin
      report($sformatf("{qi_ready pk_valid cr_ready tp_cmd_ready tp_ld_ready tp_st_valid rg_out_valid} = %b",
                       controls));
    end
    if (rg_out_valid === 1'b1 && $isunknown({rg_out_write, rg_out_ack, rg_out_node, rg_out_addr})) begin
      report($sformatf("ring packet with write %b ack %b node %b address %b",
                       rg_out_write, rg_out_ack, rg_out_node, rg_out_addr));
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge rg_clk) begin
    if (checking) begin
      sample();
    end
    if (write_sent && rg_out_valid === 1'b1 && rg_out_write === 1'b1
        && rg_out_addr === CLEAR_VALUE_ADDRESS && rg_out_data === CLEAR_VALUE) begin
      ring_returns++;
    end
  end

  // ================================================================ sequence

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    @(posedge rg_clk);
    #1;
    rg_in_valid = 1;
    rg_in_write = 1;
    rg_in_node  = 0;
    rg_in_addr  = address;
    rg_in_data  = data;
    @(posedge rg_clk);
    #1;
    rg_in_valid = 0;
    rg_in_write = 0;
    rg_in_addr  = 0;
    rg_in_data  = 0;
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(posedge rg_clk);
  endtask

  // The design's own assertions take the reset state as given, so they
  // are held off until the resets have acted.
  initial begin
    $assertoff(0, dut);
    #(PERIOD_NS * 3.3);
    rst_n = 0;
    rg_rst_n = 0;

    // The resets act at once on the port handshakes and within two
    // clocks on the logic behind them.
    repeat (2) @(posedge rg_clk);
    phase = "in reset";
    checking = 1;
    $asserton(0, dut);
    ring_clocks(RESET_RING_CLOCKS);

    @(posedge rg_clk);
    #(RING_PERIOD_NS * 0.3);
    rg_rst_n = 1;
    @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1;
    phase = "idle after reset";
    ring_clocks(IDLE_RING_CLOCKS);

    phase = "first ring write";
    write_sent = 1;
    ring_write(CLEAR_VALUE_ADDRESS, CLEAR_VALUE);
    phase = "idle after the ring write";
    ring_clocks(IDLE_RING_CLOCKS);

    checking = 0;
    if (ring_returns == 0) begin
      report("the ring write did not come back on the ring");
    end
    if (errors == 0 && samples > 0) begin
      $display("reset-test: PASS, control outputs known at %0d samples, ring write returned",
               samples);
    end else begin
      $display("reset-test: FAIL, %0d errors in %0d samples", errors, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
