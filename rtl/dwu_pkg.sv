// ----------------------------------------------------------------------
// dwu_pkg.sv
// Shared sizes and records of the datapath
// ----------------------------------------------------------------------
`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif

package dwu_pkg;

  // ====================================================================
  // Sizes
  // ====================================================================
  // Deferred-queue depth, 128 or 256, chosen by each level's design description
  localparam int ENTRIES        = `DWU_QUEUE_ENTRIES;
  localparam int ENTRY_BITS     = $clog2(ENTRIES);
  localparam int QUEUE_ROW_BITS = 7;
  localparam int QUEUE_BANKS    = ENTRIES >> QUEUE_ROW_BITS;
  localparam int KEY_COPIES     = QUEUE_BANKS > 1 ? 4 : 1;
  localparam int HOLD_SLOTS     = 8;
  localparam int PK_SLOTS       = 4;
  localparam int WRITE_SLOTS    = 8;
  localparam int BANK_SLOTS     = 5;
  localparam int URGENT_WAIT    = 32;
  localparam int SCAN_SLOTS     = 2;
  localparam int SCAN_SPARE     = 2;

  // ====================================================================
  // Records
  // ====================================================================

  // STATE_STENCIL above STATE_DEPTH, in register bit order
  typedef struct packed {
    logic [7:0] write_mask;
    logic [7:0] read_mask;
    logic [2:0] zpass;
    logic [2:0] zfail;
    logic [2:0] sfail;
    logic [2:0] stencil_func;
    logic       alpha;
    logic       depth_write;
    logic [2:0] depth_func;
  } state_t;

  typedef struct packed {
    logic        buffer;
    logic [7:0]  addr;
    logic [1:0]  words;
    logic [3:0]  cov;
    logic        last;
    logic [7:0]  sref;
    logic [95:0] depth;
    state_t      state;
  } quad_t;

  // Store words that the HZ quad covers
  typedef struct packed {
    logic       buffer;
    logic [7:0] addr;
    logic [1:0] words;
  } key_t;

  // Store words held by an in-flight quad, a landed quad or a commit write
  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [7:0] addr;
    logic [1:0] words;
  } claim_t;

  // ====================================================================
  // Store mapping
  // ====================================================================
  function automatic logic bank_of(input logic [7:0] addr);
    return addr[4] ^ addr[0];
  endfunction

  function automatic logic [6:0] word_of(input logic [7:0] addr);
    return {addr[7:4], addr[3:1]};
  endfunction

  // Words that hold a pixel of the mask: low word pixels 0 and 1
  function automatic logic [1:0] words_of(input logic [3:0] pixels);
    return {pixels[3] | pixels[2], pixels[1] | pixels[0]};
  endfunction

endpackage
