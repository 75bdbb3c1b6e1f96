// ----------------------------------------------------------------------
// gate_access.sv
// Macro accesses against their gated clocks
// ----------------------------------------------------------------------

module gate_access
  import dwu_pkg::*;
(
  input logic clk
);

`ifdef DWU_TILE_BUFFERS
  localparam int STORE_MACROS = 4 * `DWU_TILE_BUFFERS;
`else
  localparam int STORE_MACROS = 8;
`endif
  localparam int QUEUE_MACROS = 4 * QUEUE_BANKS;

  // ================================================================ macro pins

  wire [STORE_MACROS-1:0] store_clk;
  wire [STORE_MACROS-1:0] store_ce;
  wire [QUEUE_MACROS-1:0] queue_wclk;
  wire [QUEUE_MACROS-1:0] queue_wen;
  wire [QUEUE_MACROS-1:0] queue_rclk;
  wire [QUEUE_MACROS-1:0] queue_ren;

  realtime store_edge [STORE_MACROS];
  realtime write_edge [QUEUE_MACROS];
  realtime read_edge  [QUEUE_MACROS];

  for (genvar m = 0; m < STORE_MACROS; m++) begin : g_store_pins
    assign store_clk[m] = u_dwu.u_store.g_macro[m].u_sram.u_macro.clk;
    assign store_ce[m]  = u_dwu.u_store.g_macro[m].u_sram.u_macro.ce_in;

    always @(posedge store_clk[m]) store_edge[m] = $realtime;
  end

  for (genvar m = 0; m < QUEUE_MACROS; m++) begin : g_queue_pins
    assign queue_wclk[m] = u_dwu.u_defer_queue.g_macro[m].u_sram.u_macro.wclk;
    assign queue_wen[m]  = u_dwu.u_defer_queue.g_macro[m].u_sram.u_macro.wen_in;
    assign queue_rclk[m] = u_dwu.u_defer_queue.g_macro[m].u_sram.u_macro.rclk;
    assign queue_ren[m]  = u_dwu.u_defer_queue.g_macro[m].u_sram.u_macro.ren_in;

    always @(posedge queue_wclk[m]) write_edge[m] = $realtime;
    always @(posedge queue_rclk[m]) read_edge[m] = $realtime;
  end

  // ================================================================ sample at clk

  // The enables are sampled in the active region of the clk edge, before
  // any register of that edge updates, so they are the values that the
  // macros take. The pin edges of the same time step are judged half a
  // clock later, because the gated edges come after the free one in that
  // step and their order against this block is not defined.
  logic [STORE_MACROS-1:0] store_pending = '0;
  logic [QUEUE_MACROS-1:0] write_pending = '0;
  logic [QUEUE_MACROS-1:0] read_pending  = '0;
  realtime                 sample_time;
  int                      clock = 0;
  int                      sample_clock;

  int store_accesses = 0;
  int queue_writes   = 0;
  int queue_reads    = 0;
  int misses         = 0;

  always @(posedge clk) begin
    clock++;
    sample_time   = $realtime;
    sample_clock  = clock;
    store_pending = store_ce;
    write_pending = queue_wen;
    read_pending  = queue_ren;
  end

  always @(negedge clk) judge();

  // ================================================================ judge

  // An enable that is not 0 counts as an access, so an unknown one is checked too.
  task automatic judge();
    for (int m = 0; m < STORE_MACROS; m++) begin
      if (store_pending[m] !== 1'b0) begin
        store_accesses++;
        if (store_edge[m] != sample_time) miss($sformatf("u_store.g_macro[%0d] ce_in", m), "clk",
                                                $sformatf("u_store.g_bank_gate[%0d].u_gate", m / 2));
      end
    end
    for (int m = 0; m < QUEUE_MACROS; m++) begin
      if (write_pending[m] !== 1'b0) begin
        queue_writes++;
        if (write_edge[m] != sample_time) miss($sformatf("u_defer_queue.g_macro[%0d] wen_in", m), "wclk",
                                                $sformatf("u_defer_queue.g_port_gate[%0d].u_write_gate", m / 4));
      end
      if (read_pending[m] !== 1'b0) begin
        queue_reads++;
        if (read_edge[m] != sample_time) miss($sformatf("u_defer_queue.g_macro[%0d] ren_in", m), "rclk",
                                               $sformatf("u_defer_queue.g_port_gate[%0d].u_read_gate", m / 4));
      end
    end
    store_pending = '0;
    write_pending = '0;
    read_pending  = '0;
  endtask

  task automatic miss(string access, string pin, string gate);
    misses++;
    $display("gate_access: ERROR at %0.3f ns, clock %0d: %s is asserted without an edge at %s (gate %s)",
             sample_time, sample_clock, access, pin, gate);
  endtask

  // ================================================================ verdict

  final begin
    judge();
    if (misses == 0)
      $display("gate_access: PASS, store accesses %0d, queue writes %0d, queue reads %0d, misses 0",
               store_accesses, queue_writes, queue_reads);
    else
      $error("gate_access: FAIL, store accesses %0d, queue writes %0d, queue reads %0d, misses %0d",
             store_accesses, queue_writes, queue_reads, misses);
  end

endmodule

bind `DWU_TOP gate_access u_gate_access (.clk(clk));
