// ----------------------------------------------------------------------
// dwu_defer_queue.sv
// Deferred-write entry data in banks of four register files
// ----------------------------------------------------------------------
module dwu_defer_queue
  import dwu_pkg::*;
(
  input  logic                  clk,

  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [255:0]          write_data,

  input  logic [QUEUE_BANKS-1:0] read_enable,
  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [255:0]          read_data
);

  logic [255:0] bank_data [QUEUE_BANKS];

  // Bank b holds the entries whose bits above the row are b. Within a bank,
  // macro 0 and 1 hold the new values of pixels 0-1 and 2-3, macro 2 and 3
  // the values read at test time.
  for (genvar m = 0; m < 4 * QUEUE_BANKS; m++) begin : g_macro
    dwu_sram_2p u_sram (
      .clk          (clk),
      .write_enable (write_enable & ((write_entry >> QUEUE_ROW_BITS) == m / 4)),
      .write_addr   (write_entry[QUEUE_ROW_BITS-1:0]),
      .write_data   (write_data[64*(m%4) +: 64]),
      .read_enable  (read_enable[m / 4]),
      .read_addr    (read_entry[QUEUE_ROW_BITS-1:0]),
      .read_data    (bank_data[m/4][64*(m%4) +: 64])
    );
  end

  // ====================================================================
  // Read bank
  // ====================================================================
  // The macros of the other bank hold their last read, so the bank of the
  // last read selects the data.
  if (QUEUE_BANKS > 1) begin : g_banks
    logic read_bank;

    always_ff @(posedge clk) begin
      if (|read_enable) begin
        read_bank <= read_entry[ENTRY_BITS-1];
      end
    end

    assign read_data = bank_data[read_bank];
  end else begin : g_bank
    assign read_data = bank_data[0];
  end

endmodule
