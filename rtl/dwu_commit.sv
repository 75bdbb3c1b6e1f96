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

  input  logic                  hr_valid,
  input  logic                  hr_buffer,
  input  logic [7:0]            hr_addr,
  input  logic                  next_valid,
  input  logic                  next_alpha,
  input  logic                  next_buffer,
  input  logic [7:0]            next_addr,

  output logic                  write_request,
  output logic                  write_buffer,
  output logic [7:0]            write_addr,
  output logic [1:0]            write_words,
  output logic [127:0]          write_data,
  output logic                  write_urgent,
  input  logic                  write_grant,

  output claim_t [WRITE_SLOTS-1:0] write_claims,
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

  localparam int WAIT_BITS       = $clog2(URGENT_WAIT + 1);
  localparam int SLOT_COUNT_BITS = $clog2(WRITE_SLOTS + 1);

  store_write_t           slot        [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] slot_valid;
  logic [WRITE_SLOTS-1:0][WRITE_SLOTS-1:0] behind;
  logic [WRITE_SLOTS-1:0] target;
  logic [WRITE_SLOTS-1:0] good;
  logic [WRITE_SLOTS-1:0] bad;
  logic [WRITE_SLOTS-1:0] stay_set;
  logic [WRITE_SLOTS-1:0] pop_set;
  logic [WRITE_SLOTS-1:0] stay_pick;
  logic [WRITE_SLOTS-1:0] pop_pick;
  logic [WRITE_SLOTS-1:0] pick;
  logic [WRITE_SLOTS-1:0] oldest;
  logic [WRITE_SLOTS-1:0] front;
  logic                   front_valid;
  logic                   front_buffer;
  logic [7:0]             front_addr;
  logic [1:0]             front_words;
  logic                   front_forced;
  logic                   pick_any;
  store_write_t           picked;
  logic                   next_bank;
  logic                   push;
  logic                   pop;
  logic [WAIT_BITS-1:0]   waited;
  logic                   urgent_due;
  logic                   bank_room;
  logic                   head_bank;
  logic                   head_read;
  logic [SLOT_COUNT_BITS-1:0] head_slots;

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
  assign room     = ~&slot_valid & bank_room;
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
  // Slots per bank
  // ====================================================================
  // A result whose bank already holds BANK_SLOTS writes is not applied
  // while HR holds a quad on that bank. A stream that reads one bank in
  // every clock then fills the result port and lowers cr_ready, while a
  // stream of alternating parity holds the result one clock at most.
  assign head_bank = bank_of(head_addr);

  always_comb begin
    head_slots = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      head_slots = head_slots + SLOT_COUNT_BITS'(slot_valid[i] & (slot[i].buffer == head_buffer) & (bank_of(slot[i].addr) == head_bank));
    end
  end

  assign head_read = hr_valid & (hr_buffer == head_buffer) & (bank_of(hr_addr) == head_bank);
  assign bank_room = (head_slots < SLOT_COUNT_BITS'(BANK_SLOTS)) | ~head_read;

  // ====================================================================
  // Write slots
  // ====================================================================
  // Applied results wait in WRITE_SLOTS slots until their bank has a free
  // slot. A bank is taken by the test write first and then by the test
  // read, so a commit gets only the slot that an alpha-tested quad leaves,
  // and those slots come a round trip before the commits that use them.
  // Slots on other banks therefore pass a slot that waits. Slots hold
  // distinct words, so their writes may go in any order. Free slots load
  // the merge every clock and only the valid bits follow push, so the data
  // flops see no release term.
  assign push = (direct | resolve) & (|survivors);
  assign pop  = front_valid & write_grant;

  // first free slot
  always_comb begin
    target = '0;
    for (int i = WRITE_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        target    = '0;
        target[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(front & {WRITE_SLOTS{pop}})) | (target & {WRITE_SLOTS{push}});
    end
  end

  for (genvar i = 0; i < WRITE_SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!slot_valid[i]) begin
        slot[i] <= fresh;
      end
    end

    // A free slot follows the valid slots, so that at its load it is behind
    // every one of them. Columns of free slots are cleared. The result port
    // decides push late in the clock, so push stays out of this order.
    always_ff @(posedge clk) begin
      for (int j = 0; j < WRITE_SLOTS; j++) begin
        if (!slot_valid[i]) begin
          behind[i][j] <= slot_valid[j];
        end else if (!slot_valid[j]) begin
          behind[i][j] <= 1'b0;
        end
      end
    end
  end

  // ====================================================================
  // Front slot
  // ====================================================================
  // One slot asks for the bank in each clock. It is chosen at the edge
  // before, from registers, and its address is held in flops of its own,
  // so the bank arbitration sees no select logic. The quad now in RD is in
  // TS in the next clock. An alpha-tested one leaves its bank free, and
  // the next read goes to the other bank of its buffer, so a slot on that
  // free bank goes first, then one on a bank the stream does not use, then
  // the oldest. A slot that has waited URGENT_WAIT clocks as the oldest
  // goes first whatever its bank.
  assign next_bank = bank_of(next_addr);

  for (genvar i = 0; i < WRITE_SLOTS; i++) begin : g_rank
    assign good[i] = next_valid & next_alpha & (slot[i].buffer == next_buffer) & (bank_of(slot[i].addr) == next_bank);
    assign bad[i]  = next_valid & (slot[i].buffer == next_buffer) & ~good[i];
  end

  function automatic logic [WRITE_SLOTS-1:0] oldest_of(input logic [WRITE_SLOTS-1:0] set,
                                                        input logic [WRITE_SLOTS-1:0][WRITE_SLOTS-1:0] order);
    logic [WRITE_SLOTS-1:0] first;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      first[i] = set[i] & ~|(set & order[i]);
    end
    return first;
  endfunction

  function automatic logic [WRITE_SLOTS-1:0] choose(input logic [WRITE_SLOTS-1:0] set,
                                                     input logic [WRITE_SLOTS-1:0] first_class,
                                                     input logic [WRITE_SLOTS-1:0] last_class,
                                                     input logic urgent,
                                                     input logic [WRITE_SLOTS-1:0][WRITE_SLOTS-1:0] order);
    if (urgent) begin
      return oldest_of(set, order);
    end else if (|(set & first_class)) begin
      return oldest_of(set & first_class, order);
    end else if (|(set & ~last_class)) begin
      return oldest_of(set & ~last_class, order);
    end
    return oldest_of(set, order);
  endfunction

  assign stay_set  = slot_valid;
  assign pop_set   = slot_valid & ~front;
  assign stay_pick = choose(stay_set, good, bad, urgent_due, behind);
  assign pop_pick  = choose(pop_set, good, bad, urgent_due, behind);
  assign pick_any  = pop ? |pop_set : |stay_set;
  assign pick      = pick_any ? (pop ? pop_pick : stay_pick) : target;

  always_comb begin
    picked = fresh;
    if (pick_any) begin
      picked = '0;
      for (int i = 0; i < WRITE_SLOTS; i++) begin
        picked = picked | ({$bits(store_write_t){pick[i]}} & slot[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front        <= '0;
      front_valid  <= 1'b0;
      front_forced <= 1'b0;
    end else begin
      front        <= pick;
      front_valid  <= pick_any | push;
      front_forced <= urgent_due & pick_any;
    end
  end

  always_ff @(posedge clk) begin
    front_buffer <= picked.buffer;
    front_addr   <= picked.addr;
    front_words  <= picked.words;
  end

  // ====================================================================
  // Urgency
  // ====================================================================
  assign oldest     = oldest_of(slot_valid, behind);
  assign urgent_due = waited == WAIT_BITS'(URGENT_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waited <= '0;
    end else if (~|slot_valid | (pop & |(front & oldest))) begin
      waited <= '0;
    end else if (!urgent_due) begin
      waited <= waited + 1'b1;
    end
  end

  // ====================================================================
  // Store write
  // ====================================================================
  always_comb begin
    write_data = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      write_data = write_data | ({128{front[i]}} & slot[i].data);
    end
  end

  assign write_request = front_valid;
  assign write_buffer  = front_buffer;
  assign write_addr    = front_addr;
  assign write_words   = front_words;
  assign write_urgent  = urgent_due & front_forced;
  assign words_written = pop ? ({1'b0, write_words[0]} + {1'b0, write_words[1]}) : 2'd0;

  for (genvar i = 0; i < WRITE_SLOTS; i++) begin : g_claim
    assign write_claims[i] = '{valid: slot_valid[i], buffer: slot[i].buffer, addr: slot[i].addr, words: slot[i].words};
  end

  always_comb begin
    write_busy = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      write_busy[slot[i].buffer] = write_busy[slot[i].buffer] | slot_valid[i];
    end
  end

endmodule
