// ----------------------------------------------------------------------
// dwu_tb_raster.sv
// Rasterizer model driving the quad input
// ----------------------------------------------------------------------

`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif

module dwu_tb_raster (
  input  logic        clk,
  input  logic        rst_n,
  input  int          cycle,
  output logic        qi_valid,
  input  logic        qi_ready,
  output logic [7:0]  qi_addr,
  output logic [95:0] qi_depth,
  output logic [3:0]  qi_cov,
  output logic [7:0]  qi_sref,
  output logic [2:0]  qi_state,
  output logic        qi_last
);

  localparam int QUADS = 16384;
  localparam int ENTRIES = `DWU_QUEUE_ENTRIES;
  localparam string CASES = ENTRIES == 128 ? "tests/cases/" : "tests/cases/q256/";

  logic [127:0] quads [QUADS];
  int           transfer_cycle [QUADS];

  // Controls set by the test sequence
  bit enable = 0;
  int next = 0;
  int limit = 0;
  int gap_percent = 0;

  // Observations
  int current = 0;
  int sent = 0;
  int stalls = 0;
  int last_transfer = 0;

  // Idle clocks still owed before the next quad, from bits 127:120 of its record
  int idle = 0;
  bit idle_loaded = 0;

  initial begin
    string test;
    qi_valid = 0;
    qi_addr = 0;
    qi_depth = 0;
    qi_cov = 0;
    qi_sref = 0;
    qi_state = 0;
    qi_last = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    read_cases(test);
  end

  task automatic read_cases(string name);
    $readmemh({CASES, name, "_quads.hex"}, quads);
  endtask

  always @(posedge clk) begin
    automatic bit transfer = qi_valid && qi_ready;

    if (transfer) begin
      transfer_cycle[current] = cycle;
      sent++;
      last_transfer = cycle;
    end
    if (qi_valid && !qi_ready) stalls++;

    if (!rst_n) begin
      qi_valid <= 0;
    end else if (qi_valid && !transfer) begin
      qi_valid <= 1;
    end else if (enable && next < limit && !idle_loaded && quads[next][127:120] != 0) begin
      idle_loaded = 1;
      idle = int'(quads[next][127:120]) - 1;
      qi_valid <= 0;
    end else if (enable && next < limit && idle != 0) begin
      idle--;
      qi_valid <= 0;
    end else if (enable && next < limit && $urandom_range(99) >= gap_percent) begin
      idle_loaded = 0;
      current = next;
      next++;
      qi_valid <= 1;
      qi_addr  <= quads[current][7:0];
      qi_depth <= quads[current][103:8];
      qi_cov   <= quads[current][107:104];
      qi_sref  <= quads[current][115:108];
      qi_state <= quads[current][118:116];
      qi_last  <= quads[current][119];
    end else begin
      qi_valid <= 0;
    end
  end

endmodule
