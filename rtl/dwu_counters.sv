// ----------------------------------------------------------------------
// dwu_counters.sv
// Event counters and their snapshot for the ring
// ----------------------------------------------------------------------
module dwu_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         snapshot_pulse,

  input  logic         ev_quad_accepted,
  input  logic [2:0]   ev_pixels_passed,
  input  logic         ev_tentative,
  input  logic         ev_replay,
  input  logic         ev_result,
  input  logic [1:0]   ev_words,
  input  logic         ev_tile_command,
  input  logic         ev_input_stalled,
  input  logic [2:0]   errors,

  output logic [255:0] snapshot_counters,
  output logic [2:0]   snapshot_errors
);

  // ====================================================================
  // Events
  // ====================================================================
  // Events are registered once so that the adders start from flops.
  logic [2:0]  increment [8];
  logic [2:0]  event_q   [8];
  logic [31:0] count     [8];

  assign increment[0] = {2'b00, ev_quad_accepted};
  assign increment[1] = ev_pixels_passed;
  assign increment[2] = {2'b00, ev_tentative};
  assign increment[3] = {2'b00, ev_replay};
  assign increment[4] = {2'b00, ev_result};
  assign increment[5] = {1'b0, ev_words};
  assign increment[6] = {2'b00, ev_tile_command};
  assign increment[7] = {2'b00, ev_input_stalled};

  // ====================================================================
  // Counters
  // ====================================================================
  for (genvar n = 0; n < 8; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_q[n] <= '0;
        count[n]   <= '0;
      end else begin
        event_q[n] <= enable ? increment[n] : 3'd0;
        count[n]   <= count[n] + 32'(event_q[n]);
      end
    end
  end

  // ====================================================================
  // Snapshot
  // ====================================================================
  // The snapshot has no reset. A core reset must not change data that the
  // ring may be reading, so it changes only on a ring command, and the ring
  // reads it only after that command has been acknowledged.
  always_ff @(posedge clk) begin
    if (snapshot_pulse) begin
      for (int n = 0; n < 8; n++) begin
        snapshot_counters[32*n +: 32] <= count[n];
      end
      snapshot_errors <= errors;
    end
  end

endmodule
