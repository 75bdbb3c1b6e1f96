// ----------------------------------------------------------------------
// dwu_defer_queue.sv
// Deferred-write entry data in four register files
// ----------------------------------------------------------------------
module dwu_defer_queue
  import dwu_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [255:0]          write_data,

  input  logic                  read_enable,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [255:0]          read_data
);

  // Macro 0 and 1 hold the new values of pixels 0-1 and 2-3, macro 2 and 3
  // the values read at test time.
  for (genvar m = 0; m < 4; m++) begin : g_macro
    dwu_sram_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable),
      .write_addr   (write_entry),
      .write_data   (write_data[64*m +: 64]),
      .read_enable  (read_enable),
      .read_addr    (read_entry),
      .read_data    (read_data[64*m +: 64])
    );
  end

endmodule
