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
  input  logic                  alpha_grant,
  input  logic                  head_buffer,
  input  logic [7:0]            head_addr,
  input  logic [3:0]            head_cand,
  input  logic                  head_awaits,
  input  logic                  head_resolved,
  output logic                  place,
  output logic [3:0]            place_kill,
  input  logic                  place_found,
  input  logic                  head_installed,
  input  logic                  next_installed,
  input  logic [3:0]            next_due,
  input  logic                  head_hole,
  output logic                  release_head,

  input  logic                  scan_found,
  input  logic [ENTRY_BITS-1:0] scan_entry,
  input  logic                  scan_buffer,
  input  logic [7:0]            scan_addr,
  input  logic [3:0]            scan_cand,
  input  logic                  scan_resolved,
  output logic                  scan_busy,
  output logic [ENTRY_BITS-1:0] scan_busy_entry,
  output logic                  scan_release,

  output logic [QUEUE_BANKS-1:0] queue_read,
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
  output logic [3:0]            bank_waiting,

  input  logic [1:0]            error_clear,
  output logic [1:0]            errors,

  output logic                  result_taken,
  output logic [1:0]            words_written
);

  typedef struct packed {
    logic         result;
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
  logic [ENTRY_BITS-1:0] first_entry;
  logic [ENTRY_BITS:0]   entries_pending;
  logic                  alpha_release;
  logic [ENTRY_BITS:0]   released_count;
  logic [ENTRY_BITS:0]   released_next;
  logic [ENTRY_BITS:0]   granted_count;
  logic [ENTRY_BITS:0]   granted_next;
  logic                  held_release;
  logic                  head_push;
  logic                  head_may_push;
  logic                  head_fetch;
  logic                  head_missing;
  logic                  early_release;
  logic [ENTRY_BITS-1:0] read_on_release;
  logic                  head_fresh;
  logic [255:0]          head_data;
  logic [255:0]          entry_data;
  logic                  scan_read;
  logic                  scan_buffer_q;
  logic [7:0]            scan_addr_q;
  logic [3:0]            scan_cand_q;
  logic                  scan_resolved_q;
  logic [127:0]          scan_merged;
  logic [$clog2(WRITE_SLOTS+1)-1:0] scan_slots;
  logic [$clog2(WRITE_SLOTS+1)-1:0] free_slots;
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
  store_write_t          scanned;

  localparam int WAIT_BITS       = $clog2(URGENT_WAIT + 1);
  localparam int SLOT_COUNT_BITS = $clog2(WRITE_SLOTS + 1);

  store_write_t           slot        [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] slot_valid;
  logic [WRITE_SLOTS-1:0][WRITE_SLOTS-1:0] behind;
  logic [WRITE_SLOTS-1:0] ahead;
  logic [WRITE_SLOTS-1:0] deferred;
  logic [WRITE_SLOTS-1:0] farther;
  logic                   due_good;
  logic                   fresh_first;
  logic [3:0]             head_due;
  logic [3:0]             due_now;
  logic [ENTRY_BITS-1:0]  slot_entry [WRITE_SLOTS];
  logic [WRITE_SLOTS-1:0] target;
  logic [WRITE_SLOTS-1:0] second;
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
  logic                   front_result;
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
  assign armed  = ready_q & ~main_valid & loaded & room & head_awaits;
  assign take   = cr_valid & ready_q;
  assign direct = cr_valid & armed & (cr_entry == first_entry);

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
  // Entry numbers
  // ====================================================================
  // The combiner numbers only the tentative quads' entries. The oldest of
  // them is first_entry, and entries_pending counts those allocated and not
  // yet released. Held writes of immediate quads take queue positions
  // between them but no number.
  assign alpha_release = direct | skip | resolve | place;

  // Granted and released entries are counted apart, so that a release on
  // the cr_ pins, which comes late in the clock, only chooses between a
  // count and its successor.
  assign entries_pending = granted_count - released_count;
  assign released_next   = released_count + 1'b1;
  assign granted_next    = granted_count + 1'b1;
  assign first_entry     = released_count[ENTRY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_count <= '0;
      granted_count  <= '0;
    end else begin
      released_count <= alpha_release ? released_next : released_count;
      granted_count  <= alpha_grant ? granted_next : granted_count;
    end
  end

  // ====================================================================
  // Result check
  // ====================================================================
  // A held result for a younger pending entry resolves the head entry as
  // fully killed, one entry per clock, and stays in place until it reaches
  // the head. A held write at the head goes to the write slots without a
  // result, and a result waits behind it. Held writes that the scan below
  // has sent leave holes, which the head passes.
  assign distance     = main_entry - first_entry;
  assign pending      = {1'b0, distance} < entries_pending;
  assign at_head      = distance == '0;
  assign stray        = main_valid & ~pending;
  assign skip         = main_valid & pending & ~at_head & head_installed & head_awaits;
  assign room         = ~&slot_valid & bank_room;
  assign resolve      = main_valid & pending & at_head & head_awaits & loaded & room;
  assign held_release = ~head_hole & ~head_awaits & loaded & room;

  // A result that the head cannot take in this clock is applied in place,
  // to the oldest tentative entry, and a result for a younger entry first
  // resolves the older ones there as fully killed.
  assign place      = main_valid & pending & ~resolve & ~skip & place_found;
  assign place_kill = at_head ? main_kill : 4'hF;

  assign release_head = direct | skip | resolve | held_release | head_hole;
  assign consume      = stray | resolve | (place & at_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else begin
      errors[0] <= (errors[0] & ~error_clear[0]) | skip | (place & ~at_head);
      errors[1] <= (errors[1] & ~error_clear[1]) | stray;
    end
  end

  // ====================================================================
  // Head prefetch
  // ====================================================================
  // The head data is read once the head entry is installed. On a release
  // the next entry is read in the same clock, so a result for it can be
  // applied directly in the next clock.
  // The data stays in a register of its own after the clock that follows
  // its read, because the scan below reads the queue in the clocks that the
  // head leaves free.
  // A release on the cr_ pins comes late in the clock, so it only makes
  // the last choice of the read, between the head's successor and a read
  // chosen from flops. The other releases are known early and choose first.
  assign head_fetch      = release_head ? next_installed : head_missing;
  assign head_missing    = head_installed & ~loaded;
  assign early_release   = skip | resolve | held_release | head_hole;
  assign scan_read       = (release_head ? ~next_installed : ~head_missing) & scan_found;

  // read enable of each queue bank, chosen last by a direct release
  for (genvar b = 0; b < QUEUE_BANKS; b++) begin : g_read_bank
    logic on_release;
    logic otherwise;
    assign on_release    = next_installed ? ((head_next >> QUEUE_ROW_BITS) == b) : (scan_found & ((scan_entry >> QUEUE_ROW_BITS) == b));
    assign otherwise     = early_release ? on_release
                         : (head_missing ? ((head >> QUEUE_ROW_BITS) == b) : (scan_found & ((scan_entry >> QUEUE_ROW_BITS) == b)));
    assign queue_read[b] = direct ? on_release : otherwise;
  end

  assign read_on_release = next_installed ? head_next : scan_entry;
  assign queue_read_addr = direct ? read_on_release : (early_release ? read_on_release : (head_missing ? head : scan_entry));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded     <= 1'b0;
      head_fresh <= 1'b0;
    end else begin
      loaded     <= release_head ? next_installed : (head_installed | loaded);
      head_fresh <= head_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fresh) begin
      head_data <= queue_read_data;
    end
  end

  assign entry_data = head_fresh ? queue_read_data : head_data;

  // ====================================================================
  // Held-write scan
  // ====================================================================
  // A held write at least three entries past the head is read in a clock
  // in which the head does not read, and goes to the second free slot in
  // the next clock, beside the head's push to the first. Otherwise it is
  // read again later. The scan only keeps each bank supplied, so free slots
  // stay for commits.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_busy <= 1'b0;
    end else begin
      scan_busy <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      scan_busy_entry <= scan_entry;
      scan_buffer_q   <= scan_buffer;
      scan_addr_q     <= scan_addr;
      scan_cand_q     <= scan_cand;
      scan_resolved_q <= scan_resolved;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_scan_merge
    assign scan_merged[32*p +: 32] = scan_cand_q[p] ? queue_read_data[32*p +: 32] : queue_read_data[128 + 32*p +: 32];
  end

  assign head_push    = (direct | resolve | held_release) & (|survivors);
  assign head_may_push = armed | resolve | held_release;
  // The scan only keeps a bank supplied, so free slots stay for commits.
  always_comb begin
    scan_slots = '0;
    free_slots = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      scan_slots = scan_slots + SLOT_COUNT_BITS'(slot_valid[i] & (slot[i].buffer == scan_buffer_q) & (bank_of(slot[i].addr) == bank_of(scan_addr_q)));
      free_slots = free_slots + SLOT_COUNT_BITS'(~slot_valid[i]);
    end
  end

  assign scan_release = scan_busy & (scan_slots < SLOT_COUNT_BITS'(SCAN_SLOTS)) & (free_slots > SLOT_COUNT_BITS'(SCAN_SPARE));

  // ====================================================================
  // Merge
  // ====================================================================
  // Entry words: new values of pixels 0-3, then test-time values of pixels 0-3.
  assign kill           = ~head_awaits ? 4'd0 : (main_valid ? main_kill : cr_kill);
  assign survivors      = head_cand & ~kill;
  assign survivor_words = words_of(survivors);

  for (genvar p = 0; p < 4; p++) begin : g_merge
    assign merged[32*p +: 32] = survivors[p] ? entry_data[32*p +: 32] : entry_data[128 + 32*p +: 32];
  end

  assign fresh   = '{result: head_awaits | head_resolved, buffer: head_buffer, addr: head_addr, words: survivor_words, data: merged};
  assign scanned = '{result: scan_resolved_q, buffer: scan_buffer_q, addr: scan_addr_q, words: words_of(scan_cand_q), data: scan_merged};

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
  assign push = head_push;
  assign pop  = front_valid & write_grant;

  // first and second free slots
  always_comb begin
    target = '0;
    second = '0;
    for (int i = WRITE_SLOTS - 1; i >= 0; i--) begin
      if (!slot_valid[i]) begin
        second    = target;
        target    = '0;
        target[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(front & {WRITE_SLOTS{pop}})) | (target & {WRITE_SLOTS{push}})
                  | (second & {WRITE_SLOTS{scan_release}});
    end
  end

  for (genvar i = 0; i < WRITE_SLOTS; i++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!slot_valid[i]) begin
        slot[i] <= (scan_busy & second[i]) ? scanned : fresh;
      end
    end

    // Slots are ordered by the age of their quads. A write from the head is
    // older than every scanned write whose entry the head has not reached.
    // A scanned write is younger than every slot and than the head's push
    // of the same clock, except scanned writes farther from the head. The
    // columns of the first and second free slots are set in the rows of
    // scanned writes that the head's push or the next scanned write would
    // be older than.
    assign farther[i] = (slot_entry[i] - head) > (scan_busy_entry - head);

    always_ff @(posedge clk) begin
      for (int j = 0; j < WRITE_SLOTS; j++) begin
        if (!slot_valid[i]) begin
          behind[i][j] <= (slot_valid[j] & ~(target[i] & ahead[j]) & ~(second[i] & ahead[j] & farther[j]))
                        | (second[i] & target[j] & push);
        end else if (!slot_valid[j]) begin
          behind[i][j] <= ahead[i] & (target[j] | (second[j] & farther[i]));
        end
      end
    end

    // A scanned write is ahead of the head until the head reaches its entry.
    always_ff @(posedge clk) begin
      if (!slot_valid[i]) begin
        slot_entry[i] <= scan_busy_entry;
        ahead[i]      <= scan_busy & second[i];
      end else if (head == slot_entry[i]) begin
        ahead[i]      <= 1'b0;
      end
    end

    // While the head's write is due on its bank, a scanned write there does
    // not become the front, since the head's write is older.
    assign deferred[i] = ahead[i] & head_due[{slot[i].buffer, bank_of(slot[i].addr)}] & (head != slot_entry[i]);
  end

  // ====================================================================
  // Head bank
  // ====================================================================
  // The store bank of the head entry's write, which is due before any
  // other, registered from the head or, on a release, from its successor,
  // so that the tag reads stay off the paths that use it.
  always_comb begin
    due_now = '0;
    due_now[{head_buffer, bank_of(head_addr)}] = head_installed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_due <= '0;
    end else begin
      head_due <= release_head ? next_due : due_now;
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

  assign stay_set  = slot_valid & ~deferred;
  assign pop_set   = slot_valid & ~deferred & ~front;
  assign stay_pick = choose(stay_set, good, bad, urgent_due, behind);
  assign pop_pick  = choose(pop_set, good, bad, urgent_due, behind);
  // When the bank left free is the one on which the head's write is due,
  // and every slot waits for a bank expected busy, the head's write is made
  // the front in the clock that it enters its slot.
  assign due_good    = next_valid & next_alpha & head_due[{next_buffer, next_bank}];
  assign fresh_first = due_good & ~urgent_due & ~&slot_valid & ~|((pop ? pop_set : stay_set) & ~bad);
  assign pick_any    = ~fresh_first & (pop ? |pop_set : |stay_set);
  assign pick      = pick_any ? (pop ? pop_pick : stay_pick) : (head_may_push ? target : second);

  always_comb begin
    picked = head_may_push ? fresh : scanned;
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
      front_valid  <= pick_any | push | (scan_release & ~head_may_push);
      front_forced <= urgent_due & pick_any;
    end
  end

  always_ff @(posedge clk) begin
    front_buffer <= picked.buffer;
    front_addr   <= picked.addr;
    front_words  <= picked.words;
    front_result <= picked.result;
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
    end else if (!urgent_due & ~|(oldest & deferred)) begin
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
  assign words_written = (pop & front_result) ? ({1'b0, write_words[0]} + {1'b0, write_words[1]}) : 2'd0;

  for (genvar i = 0; i < WRITE_SLOTS; i++) begin : g_claim
    assign write_claims[i] = '{valid: slot_valid[i], buffer: slot[i].buffer, addr: slot[i].addr, words: slot[i].words};
  end

  always_comb begin
    write_busy = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      write_busy[slot[i].buffer] = write_busy[slot[i].buffer] | slot_valid[i];
    end
  end

  // Store banks, {buffer, parity}, on which a slot waits or the head's
  // write is due
  always_comb begin
    bank_waiting = '0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      bank_waiting[{slot[i].buffer, bank_of(slot[i].addr)}] = bank_waiting[{slot[i].buffer, bank_of(slot[i].addr)}] | slot_valid[i];
    end
    bank_waiting = bank_waiting | head_due;
  end

  // ====================================================================
  // Checks
  // ====================================================================
  // one front slot at a time
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick));

endmodule
