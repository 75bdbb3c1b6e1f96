// ----------------------------------------------------------------------
// dwu_test_lane.sv
// Depth and stencil test and ops of one pixel
// ----------------------------------------------------------------------
module dwu_test_lane
  import dwu_pkg::*;
(
  input  logic        covered,
  input  logic [23:0] depth_in,
  input  logic [7:0]  sref,
  input  logic [31:0] stored,
  input  state_t      state,
  output logic        pass,
  output logic        write,
  output logic [31:0] result
);

  logic [23:0] stored_depth;
  logic [7:0]  stored_stencil;
  logic [7:0]  masked_ref;
  logic [7:0]  masked_stencil;
  logic        depth_less;
  logic        depth_equal;
  logic        stencil_less;
  logic        stencil_equal;
  logic        depth_pass;
  logic        stencil_pass;
  logic [2:0]  op;
  logic [7:0]  op_value;
  logic [7:0]  new_stencil;
  logic [23:0] new_depth;
  logic        depth_update;

  // ====================================================================
  // Compares
  // ====================================================================
  assign stored_depth   = stored[23:0];
  assign stored_stencil = stored[31:24];
  assign masked_ref     = sref & state.read_mask;
  assign masked_stencil = stored_stencil & state.read_mask;

  assign depth_less     = depth_in < stored_depth;
  assign depth_equal    = depth_in == stored_depth;
  assign stencil_less   = masked_ref < masked_stencil;
  assign stencil_equal  = masked_ref == masked_stencil;

  always_comb begin
    case (state.depth_func)
      3'd0:    depth_pass = 1'b0;
      3'd1:    depth_pass = depth_less;
      3'd2:    depth_pass = depth_equal;
      3'd3:    depth_pass = depth_less | depth_equal;
      3'd4:    depth_pass = ~depth_less & ~depth_equal;
      3'd5:    depth_pass = ~depth_equal;
      3'd6:    depth_pass = ~depth_less;
      default: depth_pass = 1'b1;
    endcase
  end

  always_comb begin
    case (state.stencil_func)
      3'd0:    stencil_pass = 1'b0;
      3'd1:    stencil_pass = stencil_less;
      3'd2:    stencil_pass = stencil_equal;
      3'd3:    stencil_pass = stencil_less | stencil_equal;
      3'd4:    stencil_pass = ~stencil_less & ~stencil_equal;
      3'd5:    stencil_pass = ~stencil_equal;
      3'd6:    stencil_pass = ~stencil_less;
      default: stencil_pass = 1'b1;
    endcase
  end

  // ====================================================================
  // Stencil op
  // ====================================================================
  always_comb begin
    if (!stencil_pass) begin
      op = state.sfail;
    end else if (!depth_pass) begin
      op = state.zfail;
    end else begin
      op = state.zpass;
    end
  end

  always_comb begin
    case (op)
      3'd0:    op_value = stored_stencil;
      3'd1:    op_value = 8'd0;
      3'd2:    op_value = sref;
      3'd3:    op_value = (stored_stencil == 8'hff) ? stored_stencil : stored_stencil + 8'd1;
      3'd4:    op_value = (stored_stencil == 8'h00) ? stored_stencil : stored_stencil - 8'd1;
      3'd5:    op_value = ~stored_stencil;
      3'd6:    op_value = stored_stencil + 8'd1;
      default: op_value = stored_stencil - 8'd1;
    endcase
  end

  // ====================================================================
  // Result
  // ====================================================================
  assign new_stencil  = (stored_stencil & ~state.write_mask) | (op_value & state.write_mask);
  assign depth_update = stencil_pass & depth_pass & state.depth_write;
  assign new_depth    = depth_update ? depth_in : stored_depth;

  assign pass   = covered & stencil_pass & depth_pass;
  assign write  = covered & (depth_update | ((op != 3'd0) & (state.write_mask != 8'd0)));
  assign result = covered ? {new_stencil, new_depth} : stored;

endmodule
