// ----------------------------------------------------------------------
// dwu_input.sv
// Quad input skid register and state lookup
// ----------------------------------------------------------------------
module dwu_input
  import dwu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_ready,
  input  logic [135:0] state_depth_table,
  input  logic [127:0] state_stencil_table,

  input  logic         qi_valid,
  output logic         qi_ready,
  input  logic [7:0]   qi_addr,
  input  logic [95:0]  qi_depth,
  input  logic [3:0]   qi_cov,
  input  logic [7:0]   qi_sref,
  input  logic [2:0]   qi_state,
  input  logic         qi_last,

  output logic         quad_valid,
  input  logic         quad_ready,
  output quad_t        quad,

  output logic         quad_accepted,
  output logic         input_stalled
);

  typedef struct packed {
    logic [7:0]  addr;
    logic [95:0] depth;
    logic [3:0]  cov;
    logic [7:0]  sref;
    logic [2:0]  state;
    logic        last;
  } port_quad_t;

  port_quad_t incoming;
  port_quad_t main_quad;
  port_quad_t skid_quad;
  logic       main_valid;
  logic       skid_valid;
  logic       ready_q;
  logic       take;
  logic       drain;
  logic       main_free;
  logic       skid_valid_next;
  logic       tile_buffer;
  logic [16:0] depth_word;
  logic [15:0] stencil_word;

  // ====================================================================
  // Skid register
  // ====================================================================
  assign incoming        = {qi_addr, qi_depth, qi_cov, qi_sref, qi_state, qi_last};
  assign take            = qi_valid & ready_q;
  assign drain           = main_valid & quad_ready;
  assign main_free       = ~main_valid | drain;
  assign skid_valid_next = ~main_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next & config_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_quad <= skid_valid ? skid_quad : incoming;
    end
    if (take & ~main_free) begin
      skid_quad <= incoming;
    end
  end

  assign qi_ready      = ready_q;
  assign quad_accepted = take;
  assign input_stalled = qi_valid & ~ready_q;

  // ====================================================================
  // Tile buffer
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_buffer <= 1'b0;
    end else if (drain & main_quad.last) begin
      tile_buffer <= ~tile_buffer;
    end
  end

  // ====================================================================
  // State lookup
  // ====================================================================
  assign depth_word   = state_depth_table[main_quad.state * 17 +: 17];
  assign stencil_word = state_stencil_table[main_quad.state * 16 +: 16];

  assign quad_valid   = main_valid;
  assign quad.buffer  = tile_buffer;
  assign quad.addr    = main_quad.addr;
  assign quad.words   = words_of(main_quad.cov);
  assign quad.cov     = main_quad.cov;
  assign quad.last    = main_quad.last;
  assign quad.sref    = main_quad.sref;
  assign quad.depth   = main_quad.depth;
  assign quad.state   = {stencil_word, depth_word};

endmodule
