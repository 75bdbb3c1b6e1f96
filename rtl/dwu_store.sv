// ----------------------------------------------------------------------
// dwu_store.sv
// Depth and stencil store with bank arbitration
// ----------------------------------------------------------------------
module dwu_store
  import dwu_pkg::*;
(
  input  logic         clk,

  input  logic         read_buffer,
  input  logic [7:0]   read_addr,
  input  logic [1:0]   read_words,
  input  logic         read_issue,
  output logic         read_conflict,
  output logic [127:0] read_data,

  input  logic         test_write,
  input  logic         test_buffer,
  input  logic [7:0]   test_addr,
  input  logic [1:0]   test_words,
  input  logic [127:0] test_data,

  input  logic         hold_write,
  input  logic         hold_buffer,
  input  logic [7:0]   hold_addr,

  input  logic         commit_request,
  input  logic         commit_buffer,
  input  logic [7:0]   commit_addr,
  input  logic [1:0]   commit_words,
  input  logic [127:0] commit_data,
  input  logic         commit_urgent,
  output logic         commit_grant,

  input  logic [1:0]   tile_owns,
  input  logic         tile_read,
  input  logic         tile_read_buffer,
  input  logic         tile_read_bank,
  input  logic [6:0]   tile_read_addr,
  output logic [127:0] tile_read_data,
  input  logic         tile_write,
  input  logic         tile_write_buffer,
  input  logic         tile_write_bank,
  input  logic [6:0]   tile_write_addr,
  input  logic [127:0] tile_write_data
);

  logic [1:0]  read_bank;
  logic [1:0]  test_bank;
  logic [1:0]  commit_bank;
  logic [1:0]  hold_bank;
  logic        reads;
  logic        commit_first;
  logic [1:0]  read_select;
  logic [1:0]  tile_select;
  logic [63:0] rdata [8];

  // ====================================================================
  // Bank arbitration
  // ====================================================================
  // A bank is {buffer, parity}. The test write always goes first, then the
  // test read, then the commit write. The commit passes the read when it
  // has waited long enough, or when the TS quad holds its write on the same
  // bank, since the commit then takes the slot of that write.
  assign read_bank   = {read_buffer, bank_of(read_addr)};
  assign test_bank   = {test_buffer, bank_of(test_addr)};
  assign commit_bank = {commit_buffer, bank_of(commit_addr)};
  assign hold_bank   = {hold_buffer, bank_of(hold_addr)};

  assign reads         = |read_words;
  assign commit_first  = commit_request & (commit_bank == read_bank) & (commit_urgent | (hold_write & (hold_bank == commit_bank)));
  assign read_conflict = reads & ((test_write & (test_bank == read_bank)) | commit_first);
  assign commit_grant  = commit_request
                       & ~(test_write & (test_bank == commit_bank))
                       & ~(read_issue & reads & (read_bank == commit_bank));

  // ====================================================================
  // Macros
  // ====================================================================
  // Macro index is {buffer, bank, half}, the low half holding pixels 0 and 1.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic [1:0] BANK = 2'(m / 2);
    localparam int         HALF = m % 2;

    logic        owned;
    logic        tile_reads;
    logic        tile_writes;
    logic        test_reads;
    logic        test_writes;
    logic        commit_writes;
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wdata;

    assign owned         = tile_owns[BANK[1]];
    assign tile_reads    = tile_read & ({tile_read_buffer, tile_read_bank} == BANK);
    assign tile_writes   = tile_write & ({tile_write_buffer, tile_write_bank} == BANK);
    assign test_reads    = read_issue & read_words[HALF] & (read_bank == BANK);
    assign test_writes   = test_write & test_words[HALF] & (test_bank == BANK);
    assign commit_writes = commit_grant & commit_words[HALF] & (commit_bank == BANK);

    always_comb begin
      if (owned) begin
        ce    = tile_reads | tile_writes;
        we    = tile_writes;
        addr  = tile_writes ? tile_write_addr : tile_read_addr;
        wdata = tile_write_data[64*HALF +: 64];
      end else begin
        ce    = test_reads | test_writes | commit_writes;
        we    = test_writes | commit_writes;
        addr  = test_writes ? word_of(test_addr) : (commit_writes ? word_of(commit_addr) : word_of(read_addr));
        wdata = test_writes ? test_data[64*HALF +: 64] : commit_data[64*HALF +: 64];
      end
    end

    dwu_sram_sp u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[m])
    );
  end

  // ====================================================================
  // Read data
  // ====================================================================
  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_select <= read_bank;
    end
    if (tile_read) begin
      tile_select <= {tile_read_buffer, tile_read_bank};
    end
  end

  assign read_data      = {rdata[{read_select, 1'b1}], rdata[{read_select, 1'b0}]};
  assign tile_read_data = {rdata[{tile_select, 1'b1}], rdata[{tile_select, 1'b0}]};

  // ====================================================================
  // Checks
  // ====================================================================
  // The store has no reset input, so these checks take the flops that
  // drive them to start at zero, as they do in the RTL testbench.

  // no test write to a tile port buffer
  assert property (@(posedge clk) !(test_write & tile_owns[test_buffer]));

  // no commit write to a tile port buffer
  assert property (@(posedge clk) !(commit_grant & tile_owns[commit_buffer]));

  // no test read beside a test write
  assert property (@(posedge clk) !(read_issue & reads & test_write & (test_bank == read_bank)));

endmodule
