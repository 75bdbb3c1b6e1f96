// ----------------------------------------------------------------------
// enable_duty.sv
// Clocks in which each macro clock gate is enabled
// ----------------------------------------------------------------------

module enable_duty
  import dwu_pkg::*;
(
  input logic clk
);

  // Two tile buffers unless the level's bench defines the count
`ifdef DWU_TILE_BUFFERS
  localparam int STORE_GATES = 2 * `DWU_TILE_BUFFERS;
`else
  localparam int STORE_GATES = 4;
`endif
  localparam int GATES       = STORE_GATES + 2 * QUEUE_BANKS;

  // ================================================================ gate inputs

  // The kit's gate latches ENA | SE while its clock is low and holds it
  // through the high phase, so that value decides the next gated edge.
  wire [GATES-1:0] latch_input;

  for (genvar b = 0; b < STORE_GATES; b++) begin : g_store
    assign latch_input[b] = u_dwu.u_store.g_bank_gate[b].u_gate.u_cell.ENA
                          | u_dwu.u_store.g_bank_gate[b].u_gate.u_cell.SE;
  end

  for (genvar b = 0; b < QUEUE_BANKS; b++) begin : g_queue
    assign latch_input[STORE_GATES + b] = u_dwu.u_defer_queue.g_port_gate[b].u_write_gate.u_cell.ENA
                                        | u_dwu.u_defer_queue.g_port_gate[b].u_write_gate.u_cell.SE;
    assign latch_input[STORE_GATES + QUEUE_BANKS + b] = u_dwu.u_defer_queue.g_port_gate[b].u_read_gate.u_cell.ENA
                                                      | u_dwu.u_defer_queue.g_port_gate[b].u_read_gate.u_cell.SE;
  end

  function automatic string gate_name(int gate);
    if (gate < STORE_GATES)
      return $sformatf("u_store.g_bank_gate[%0d].u_gate", gate);
    if (gate < STORE_GATES + QUEUE_BANKS)
      return $sformatf("u_defer_queue.g_port_gate[%0d].u_write_gate", gate - STORE_GATES);
    return $sformatf("u_defer_queue.g_port_gate[%0d].u_read_gate", gate - STORE_GATES - QUEUE_BANKS);
  endfunction

  // ================================================================ count at clk

  // The inputs are read in the active region of the edge, before any
  // register of that edge updates, so they are the values that the latches
  // hold at the edge.
  int clocks = 0;
  int enabled [GATES];
  int unknown [GATES];

  initial begin
    for (int gate = 0; gate < GATES; gate++) begin
      enabled[gate] = 0;
      unknown[gate] = 0;
    end
  end

  always @(posedge clk) begin
    clocks++;
    for (int gate = 0; gate < GATES; gate++) begin
      if (latch_input[gate] === 1'b1)
        enabled[gate]++;
      else if (latch_input[gate] !== 1'b0)
        unknown[gate]++;
    end
  end

  // ================================================================ report

  final begin
    for (int gate = 0; gate < GATES; gate++)
      $display("enable_duty: %s enabled in %0d of %0d clocks, unknown in %0d",
               gate_name(gate), enabled[gate], clocks, unknown[gate]);
  end

endmodule

bind `DWU_TOP enable_duty u_enable_duty (.clk(clk));
