// ----------------------------------------------------------------------
// dwu_q256.sv
// DWU derivative with a 256-entry deferred queue
// ----------------------------------------------------------------------
module dwu_q256
  import dwu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rg_clk,
  input  logic                  rg_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,

  input  logic                  qi_valid,
  output logic                  qi_ready,
  input  logic [7:0]            qi_addr,
  input  logic [95:0]           qi_depth,
  input  logic [3:0]            qi_cov,
  input  logic [7:0]            qi_sref,
  input  logic [2:0]            qi_state,
  input  logic                  qi_last,

  output logic                  pk_valid,
  input  logic                  pk_ready,
  output logic [3:0]            pk_pass,
  output logic [3:0]            pk_cand,
  output logic                  pk_tentative,
  output logic [ENTRY_BITS-1:0] pk_entry,

  input  logic                  cr_valid,
  output logic                  cr_ready,
  input  logic [ENTRY_BITS-1:0] cr_entry,
  input  logic [3:0]            cr_kill,

  input  logic                  tp_cmd_valid,
  output logic                  tp_cmd_ready,
  input  logic [1:0]            tp_cmd_op,
  input  logic                  tp_ld_valid,
  output logic                  tp_ld_ready,
  input  logic [127:0]          tp_ld_data,
  output logic                  tp_st_valid,
  input  logic                  tp_st_ready,
  output logic [127:0]          tp_st_data,

  input  logic                  rg_in_valid,
  input  logic                  rg_in_write,
  input  logic                  rg_in_ack,
  input  logic [3:0]            rg_in_node,
  input  logic [7:0]            rg_in_addr,
  input  logic [31:0]           rg_in_data,
  output logic                  rg_out_valid,
  output logic                  rg_out_write,
  output logic                  rg_out_ack,
  output logic [3:0]            rg_out_node,
  output logic [7:0]            rg_out_addr,
  output logic [31:0]           rg_out_data
);

  dwu u_dwu (.*);

endmodule
