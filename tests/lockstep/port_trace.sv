// ----------------------------------------------------------------------
// port_trace.sv
// Port values of the top after every clk edge
// ----------------------------------------------------------------------

module port_trace
  import dwu_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic                  rg_clk,
  input logic                  rg_rst_n,
  input logic                  scan_en,
  input logic                  test_mode,
  input logic [11:0]           scan_in,
  input logic [11:0]           scan_out,
  input logic                  qi_valid,
  input logic                  qi_ready,
  input logic [7:0]            qi_addr,
  input logic [95:0]           qi_depth,
  input logic [3:0]            qi_cov,
  input logic [7:0]            qi_sref,
  input logic [2:0]            qi_state,
  input logic                  qi_last,
  input logic                  pk_valid,
  input logic                  pk_ready,
  input logic [3:0]            pk_pass,
  input logic [3:0]            pk_cand,
  input logic                  pk_tentative,
  input logic [ENTRY_BITS-1:0] pk_entry,
  input logic                  cr_valid,
  input logic                  cr_ready,
  input logic [ENTRY_BITS-1:0] cr_entry,
  input logic [3:0]            cr_kill,
  input logic                  tp_cmd_valid,
  input logic                  tp_cmd_ready,
  input logic [1:0]            tp_cmd_op,
  input logic                  tp_ld_valid,
  input logic                  tp_ld_ready,
  input logic [127:0]          tp_ld_data,
  input logic                  tp_st_valid,
  input logic                  tp_st_ready,
  input logic [127:0]          tp_st_data,
  input logic                  rg_in_valid,
  input logic                  rg_in_write,
  input logic                  rg_in_ack,
  input logic [3:0]            rg_in_node,
  input logic [7:0]            rg_in_addr,
  input logic [31:0]           rg_in_data,
  input logic                  rg_out_valid,
  input logic                  rg_out_write,
  input logic                  rg_out_ack,
  input logic [3:0]            rg_out_node,
  input logic [7:0]            rg_out_addr,
  input logic [31:0]           rg_out_data
);

  int    file;
  string path;
  int    clock = 0;

  // ================================================================ header

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) $fatal(1, "port_trace: no +port_trace=FILE");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "port_trace: cannot write %s", path);
    $fdisplay(file, "%s %s", "clock",
              {"out:scan_out out:qi_ready out:pk_valid out:pk_pass out:pk_cand out:pk_tentative out:pk_entry ",
               "out:cr_ready out:tp_cmd_ready out:tp_ld_ready out:tp_st_valid out:tp_st_data ",
               "out:rg_out_valid out:rg_out_write out:rg_out_ack out:rg_out_node out:rg_out_addr out:rg_out_data ",
               "in:rst_n in:rg_clk in:rg_rst_n in:scan_en in:test_mode in:scan_in ",
               "in:qi_valid in:qi_addr in:qi_depth in:qi_cov in:qi_sref in:qi_state in:qi_last in:pk_ready ",
               "in:cr_valid in:cr_entry in:cr_kill in:tp_cmd_valid in:tp_cmd_op in:tp_ld_valid in:tp_ld_data ",
               "in:tp_st_ready in:rg_in_valid in:rg_in_write in:rg_in_ack in:rg_in_node in:rg_in_addr in:rg_in_data"});
  end

  // ================================================================ one line per edge

  // The values are written at the end of the edge's time step, after every
  // register and every bench driver has settled, so that the order of
  // events within the step cannot change a line.
  always @(posedge clk) begin
    clock++;
    $fstrobe(file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             clock,
             scan_out, qi_ready, pk_valid, pk_pass, pk_cand, pk_tentative, pk_entry,
             cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid, tp_st_data,
             rg_out_valid, rg_out_write, rg_out_ack, rg_out_node, rg_out_addr, rg_out_data,
             rst_n, rg_clk, rg_rst_n, scan_en, test_mode, scan_in,
             qi_valid, qi_addr, qi_depth, qi_cov, qi_sref, qi_state, qi_last, pk_ready,
             cr_valid, cr_entry, cr_kill, tp_cmd_valid, tp_cmd_op, tp_ld_valid, tp_ld_data,
             tp_st_ready, rg_in_valid, rg_in_write, rg_in_ack, rg_in_node, rg_in_addr, rg_in_data);
  end

  final $fclose(file);

endmodule

bind `DWU_TOP port_trace u_port_trace (.*);
