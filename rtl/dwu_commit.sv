// ----------------------------------------------------------------------
// dwu_commit.sv
// Combiner results, entry release and commit writes
// ----------------------------------------------------------------------
module dwu_commit
  import dwu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cr_valid,
  output logic                  cr_ready,
  input  logic [ENTRY_BITS-1:0] cr_entry,
  input  logic [3:0]            cr_kill,

  input  logic [ENTRY_BITS-1:0] head,
  input  logic [ENTRY_BITS-1:0] head_next,
  input  logic [ENTRY_BITS:0]   count,
  input  logic                  head_buffer,
  input  logic [7:0]            head_addr,
  input  logic [3:0]            head_cand,
  input  logic                  head_installed,
  input  logic                  next_installed,
  output logic                  release_head,

  output logic                  queue_read,
  output logic [ENTRY_BITS-1:0] queue_read_addr,
  input  logic [255:0]          queue_read_data,

  output logic                  write_request,
  output logic                  write_buffer,
  output logic [7:0]            write_addr,
  output logic [1:0]            write_words,
  output logic [127:0]          write_data,
  output logic                  write_urgent,
  input  logic                  write_grant,

  output claim_t [1:0]          write_claims,
  output logic [1:0]            write_busy,

  input  logic [1:0]            error_clear,
  output logic [1:0]            errors,

  output logic                  result_taken,
  output logic [1:0]            words_written
);

  typedef struct packed {
    logic         buffer;
    logic [7:0]   addr;
    logic [1:0]   words;
    logic [127:0] data;
  } store_write_t;

  logic [ENTRY_BITS-1:0] main_entry;
  logic [3:0]            main_kill;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [3:0]            skid_kill;
  logic                  main_valid;
  logic                  skid_valid;
  logic                  ready_q;
  logic                  take;
  logic                  consume;
  logic                  main_free;
  logic                  skid_valid_next;

  logic                  armed;
  logic                  direct;
  logic [ENTRY_BITS-1:0] distance;
  logic                  pending;
  logic                  at_head;
  logic                  stray;
  logic                  skip;
  logic                  resolve;
  logic                  loaded;
  logic                  room;
  logic [3:0]            kill;
  logic [3:0]            survivors;
  logic [1:0]            survivor_words;
  logic [127:0]          merged;
  store_write_t          fresh;

  store_write_t stage [2];
  logic [1:0]   stage_valid;
  logic         push;
  logic         pop;
  logic [4:0]   waited;

  // ====================================================================
  // Direct release
  // ====================================================================
  // A result for the head is applied in the clock in which it is on the
  // pins when nothing older is held, the head data is in the queue read
  // register and the write stage has room. The entry is then free for the
  // allocation at the edge that would otherwise register the result, which
  // keeps the entry lifetime at round trip + 1. Only the entry compare and
  // a few gates lie between the pins and the flops on this path.
  assign armed  = ready_q & ~main_valid & loaded & room;
  assign take   = cr_valid & ready_q;
  assign direct = cr_valid & armed & (cr_entry == head);

  // ====================================================================
  // Result skid register
  // ====================================================================
  // Results that are not applied directly wait here in arrival order.
  assign main_free       = ~main_valid | consume;
  assign skid_valid_next = ~main_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | (take & ~direct);
      end
      skid_valid <= skid_valid_next;
      ready_q    <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_entry <= skid_valid ? skid_entry : cr_entry;
      main_kill  <= skid_valid ? skid_kill : cr_kill;
    end
    if (take & ~main_free) begin
      skid_entry <= cr_entry;
      skid_kill  <= cr_kill;
    end
  end

  assign cr_ready     = ready_q;
  assign result_taken = take;

  // ====================================================================
  // Result check
  // ====================================================================
  // Pending entries run from head for count entries. A held result for a
  // younger pending entry resolves the head as fully killed, one entry per
  // clock, and stays in place until it reaches the head.
  assign distance = main_entry - head;
  assign pending  = {1'b0, distance} < count;
  assign at_head  = distance == '0;
  assign stray    = main_valid & ~pending;
  assign skip     = main_valid & pending & ~at_head;
  assign room     = ~stage_valid[1];
  assign resolve  = main_valid & pending & at_head & loaded & room;

  assign release_head = direct | skip | resolve;
  assign consume      = stray | resolve;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors[0] <= (errors[0] & ~error_clear[0]) | skip;
      errors[1] <= (errors[1] & ~error_clear[1]) | stray;
    end
  end

  // ====================================================================
  // Head prefetch
  // ====================================================================
  // The head data is read once the head entry is installed. On a release
  // the next entry is read in the same clock, so a result for it can be
  // applied directly in the next clock.
  assign queue_read      = release_head ? next_installed : (head_installed & ~loaded);
  assign queue_read_addr = release_head ? head_next : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= release_head ? next_installed : (head_installed | loaded);
    end
  end

  // ====================================================================
  // Merge
  // ====================================================================
  // Entry words: new values of pixels 0-3, then test-time values of pixels 0-3.
  assign kill           = main_valid ? main_kill : cr_kill;
  assign survivors      = head_cand & ~kill;
  assign survivor_words = words_of(survivors);

  for (genvar p = 0; p < 4; p++) begin : g_merge
    assign merged[32*p +: 32] = survivors[p] ? queue_read_data[32*p +: 32] : queue_read_data[128 + 32*p +: 32];
  end

  assign fresh = '{buffer: head_buffer, addr: head_addr, words: survivor_words, data: merged};

  // ====================================================================
  // Write stage
  // ====================================================================
  // Slot 0 requests the bank. Free slots load the merge every clock and
  // only the valid bits follow push, so the data flops see no release
  // term. The second slot absorbs one clock of bank wait.
  assign push = (direct | resolve) & (|survivors);
  assign pop  = stage_valid[0] & write_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      waited      <= '0;
    end else begin
      if (stage_valid[0] & ~pop) begin
        stage_valid[1] <= stage_valid[1] | push;
      end else if (stage_valid[1]) begin
        stage_valid[1] <= push;
      end else begin
        stage_valid[0] <= push;
      end
      if (pop | ~stage_valid[0]) begin
        waited <= '0;
      end else if (~write_urgent) begin
        waited <= waited + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~stage_valid[0]) begin
      stage[0] <= stage_valid[1] ? stage[1] : fresh;
    end
    if (pop | ~stage_valid[1]) begin
      stage[1] <= fresh;
    end
  end

  assign write_request = stage_valid[0];
  assign write_buffer  = stage[0].buffer;
  assign write_addr    = stage[0].addr;
  assign write_words   = stage[0].words;
  assign write_data    = stage[0].data;
  assign write_urgent  = waited == 5'(URGENT_WAIT);
  assign words_written = pop ? ({1'b0, write_words[0]} + {1'b0, write_words[1]}) : 2'd0;

  for (genvar i = 0; i < 2; i++) begin : g_claim
    assign write_claims[i] = '{valid: stage_valid[i], buffer: stage[i].buffer, addr: stage[i].addr, words: stage[i].words};
  end

  assign write_busy[0] = (stage_valid[0] & ~stage[0].buffer) | (stage_valid[1] & ~stage[1].buffer);
  assign write_busy[1] = (stage_valid[0] &  stage[0].buffer) | (stage_valid[1] &  stage[1].buffer);

endmodule
