// ----------------------------------------------------------------------
// dwu_hazard.sv
// Tag array, hazard compare and entry allocation
// ----------------------------------------------------------------------
module dwu_hazard
  import dwu_pkg::*;
#(
  parameter int CLAIMS = 9
)
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  key_t [KEY_COPIES-1:0] hz_keys,
  input  logic                  hr_load,
  output logic                  hr_hit,
  input  claim_t [CLAIMS-1:0]   claims,

  input  logic                  alloc_request,
  output logic                  alloc_grant,

  input  logic                  install,
  input  logic [ENTRY_BITS-1:0] install_entry,
  input  logic                  install_buffer,
  input  logic [7:0]            install_addr,
  input  logic [3:0]            install_cand,
  input  logic                  install_awaits,

  input  logic                  place,
  input  logic [3:0]            place_kill,
  output logic                  place_found,

  input  logic                  release_head,
  output logic [ENTRY_BITS-1:0] head,
  output logic [ENTRY_BITS-1:0] head_next,
  output logic [ENTRY_BITS:0]   count,
  output logic                  head_buffer,
  output logic [7:0]            head_addr,
  output logic [3:0]            head_cand,
  output logic                  head_awaits,
  output logic                  head_resolved,
  output logic                  head_installed,
  output logic                  next_installed,
  output logic [3:0]            next_due,
  output logic                  head_hole,

  input  logic                  scan_busy,
  input  logic [ENTRY_BITS-1:0] scan_busy_entry,
  input  logic                  scan_release,
  output logic                  scan_found,
  output logic [ENTRY_BITS-1:0] scan_entry,
  output logic                  scan_buffer,
  output logic [7:0]            scan_addr,
  output logic [3:0]            scan_cand,
  output logic                  scan_resolved,

  input  logic [1:0]            other_busy,
  output logic [1:0]            buffer_busy
);

  localparam int KEY_SHARE = ENTRIES / KEY_COPIES;

  logic [ENTRIES-1:0]    valid;
  logic                  tag_buffer [ENTRIES];
  logic [7:0]            tag_addr   [ENTRIES];
  logic [3:0]            tag_cand   [ENTRIES];
  logic                  tag_awaits [ENTRIES];
  logic                  tag_resolved [ENTRIES];
  logic [ENTRIES-1:0]    place_at;
  logic [ENTRIES-1:0]    entry_hit;
  logic [CLAIMS-1:0]     claim_hit;
  logic [ENTRIES-1:0]    held_by_buffer0;
  logic [ENTRIES-1:0]    held_by_buffer1;
  logic                  hit;
  logic                  released;
  logic [ENTRY_BITS-1:0] released_entry;
  logic [ENTRY_BITS-1:0] tail;
  logic [ENTRY_BITS-1:0] tail_next;
  logic                  full;
  logic [ENTRY_BITS-1:0] installed_end;
  logic                  scan_released;
  logic [ENTRY_BITS-1:0] scan_released_entry;
  logic                  next_sent;
  logic [ENTRIES-1:0]    awaits_bits;
  logic [ENTRY_BITS:0]   scan_next;
  logic [ENTRIES-1:0]    from_head;
  logic                  stepped;
  logic [ENTRY_BITS-1:0] stepped_from;
  logic [ENTRY_BITS:0]   place_next;

  // ====================================================================
  // Allocation and release
  // ====================================================================
  // Entries are taken in order from tail, and an entry released by a result
  // on the cr_ pins is granted again at the same edge. That release comes
  // late in the clock, so it only selects between values ready earlier,
  // and a full flag stands in for a count to keep an adder off its path.
  // The tag of a released entry is replaced by the install one clock later,
  // and its valid bit also falls one clock later, by which time the commit
  // stage holds the claim of every word still to be written.
  assign alloc_grant = release_head ? alloc_request : (alloc_request & ~full);
  assign tail_next   = tail + 1'b1;
  assign count       = full ? (ENTRY_BITS+1)'(ENTRIES) : {1'b0, tail - head};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid          <= '0;
      head           <= '0;
      tail           <= '0;
      full           <= 1'b0;
      released       <= 1'b0;
      released_entry <= '0;
      installed_end  <= '0;
      scan_released  <= 1'b0;
    end else begin
      if (released) begin
        valid[released_entry] <= 1'b0;
      end
      if (scan_released) begin
        valid[scan_released_entry] <= 1'b0;
      end
      if (install) begin
        valid[install_entry] <= 1'b1;
        installed_end        <= install_entry + 1'b1;
      end
      released       <= release_head & ~head_hole;
      released_entry <= head;
      scan_released  <= scan_release;
      head           <= release_head ? head_next : head;
      tail           <= alloc_grant ? tail_next : tail;
      full           <= release_head ? (full & alloc_request) : (full | (alloc_grant & (tail_next == head)));
    end
  end

  // ====================================================================
  // Head successor
  // ====================================================================
  // With two queue banks the successor of the head has a register of its
  // own, so the prefetch address and the valid lookup of the next entry
  // start at a flop instead of behind an incrementer. The single-bank
  // queue keeps the incrementer of release 1.0 and so its netlist.
  if (QUEUE_BANKS > 1) begin : g_head_next
    logic [ENTRY_BITS-1:0] successor;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        successor <= ENTRY_BITS'(1);
      end else if (release_head) begin
        successor <= successor + 1'b1;
      end
    end

    assign head_next = successor;
  end else begin : g_head_increment
    assign head_next = head + 1'b1;
  end

  // ====================================================================
  // Tag storage
  // ====================================================================
  // Each entry's tag sits behind its own clock gate, opened on install and
  // throughout core reset so that the tag resets with the valid bit.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       gated_clk;
    logic       enable;
    logic       buffer_q;
    logic [7:0] addr_q;
    logic [3:0] cand_q;
    logic       awaits_q;
    logic       resolved_q;
    logic       installs;

    assign installs = install & (install_entry == e[ENTRY_BITS-1:0]);
    assign enable   = installs | (place & place_at[e]) | ~rst_n;

    dwu_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        buffer_q <= 1'b0;
        addr_q   <= '0;
        cand_q   <= '0;
        awaits_q   <= 1'b0;
        resolved_q <= 1'b0;
      end else if (installs) begin
        buffer_q   <= install_buffer;
        addr_q     <= install_addr;
        cand_q     <= install_cand;
        awaits_q   <= install_awaits;
        resolved_q <= 1'b0;
      end else begin
        cand_q     <= cand_q & ~place_kill;
        awaits_q   <= 1'b0;
        resolved_q <= 1'b1;
      end
    end

    assign tag_buffer[e] = buffer_q;
    assign tag_addr[e]   = addr_q;
    assign tag_cand[e]   = cand_q;
    assign tag_awaits[e] = awaits_q;
    assign tag_resolved[e] = resolved_q;
    assign awaits_bits[e] = awaits_q;

    // compare
    assign entry_hit[e] = valid[e]
                        & (tag_buffer[e] == hz_keys[e / KEY_SHARE].buffer)
                        & (tag_addr[e] == hz_keys[e / KEY_SHARE].addr)
                        & (|(words_of(tag_cand[e]) & hz_keys[e / KEY_SHARE].words));

    assign held_by_buffer0[e] = valid[e] & ~tag_buffer[e];
    assign held_by_buffer1[e] = valid[e] &  tag_buffer[e];
  end

  // ====================================================================
  // In-flight claims
  // ====================================================================
  for (genvar i = 0; i < CLAIMS; i++) begin : g_claim
    assign claim_hit[i] = claims[i].valid
                        & (claims[i].buffer == hz_keys[0].buffer)
                        & (claims[i].addr == hz_keys[0].addr)
                        & (|(claims[i].words & hz_keys[0].words));
  end

  // ====================================================================
  // Registered stall
  // ====================================================================
  assign hit = (|entry_hit) | (|claim_hit);

  always_ff @(posedge clk) begin
    scan_released_entry <= scan_busy_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hr_hit <= 1'b0;
    end else if (hr_load) begin
      hr_hit <= hit;
    end
  end

  // ====================================================================
  // Head tag and buffer occupancy
  // ====================================================================
  assign head_buffer    = tag_buffer[head];
  assign head_addr      = tag_addr[head];
  assign head_cand      = tag_cand[head];
  assign head_awaits    = tag_awaits[head];
  assign head_resolved  = tag_resolved[head];

  assign head_installed = valid[head];
  assign next_installed = valid[head_next];

  // store bank of the head's successor, unless the scan sends it
  assign next_sent = (scan_released & (scan_released_entry == head_next)) | (scan_release & (scan_busy_entry == head_next));

  always_comb begin
    next_due = '0;
    next_due[{tag_buffer[head_next], bank_of(tag_addr[head_next])}] = valid[head_next] & ~next_sent;
  end

  // A held write that the scan has sent ahead leaves a hole, which the head
  // passes without a write. Entries are installed in order, so the head is
  // waiting for its install only while it is at installed_end short of tail.
  assign head_hole = (~valid[head] & (full | (tail != head)) & ~((tail != installed_end) & (head == installed_end)))
                   | (scan_released & (scan_released_entry == head));

  // ====================================================================
  // Held-write scan
  // ====================================================================
  // Held writes need no result, so the oldest one at least three entries
  // past the head is sent to the write slots out of order. The search is
  // registered, and the entry it found last is left out of the next one.
  // An entry that the scan sends stays out of the search until its valid
  // bit falls, and the head takes it for a hole meanwhile. The entry just
  // behind the head is left out too, as its valid bit falls one clock after
  // the head leaves it.
  function automatic logic [ENTRIES-1:0] one_hot(input logic [ENTRY_BITS-1:0] index);
    logic [ENTRIES-1:0] bits;
    bits        = '0;
    bits[index] = 1'b1;
    return bits;
  endfunction

  // lowest set bit, by a tree of two-way choices
  function automatic logic [ENTRY_BITS:0] lowest(input logic [ENTRIES-1:0] set);
    logic                  found [ENTRIES];
    logic [ENTRY_BITS-1:0] index [ENTRIES];
    for (int e = 0; e < ENTRIES; e++) begin
      found[e] = set[e];
      index[e] = ENTRY_BITS'(e);
    end
    for (int width = 1; width < ENTRIES; width = width * 2) begin
      for (int e = 0; e < ENTRIES; e = e + 2 * width) begin
        if (!found[e]) begin
          found[e] = found[e + width];
          index[e] = index[e + width];
        end
      end
    end
    return {found[0], index[0]};
  endfunction

  // lowest set bit at or above the head's index, else the lowest overall
  function automatic logic [ENTRY_BITS:0] oldest(input logic [ENTRIES-1:0] set, input logic [ENTRIES-1:0] upper);
    logic [ENTRY_BITS:0] above;
    above = lowest(set & upper);
    return above[ENTRY_BITS] ? above : lowest(set);
  endfunction

  // Entries at or above the head's index, kept in flops that follow the
  // head one clock late, so the late release does not drive them. The
  // entry that the head has just left is kept out of both searches.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepped      <= 1'b0;
      stepped_from <= '0;
      from_head    <= '1;
    end else begin
      stepped      <= release_head;
      stepped_from <= head;
      if (stepped) begin
        from_head <= (stepped_from == ENTRY_BITS'(ENTRIES - 1)) ? '1 : (from_head & ~one_hot(stepped_from));
      end
    end
  end

  always_comb begin
    logic [ENTRIES-1:0] at_head;
    logic [ENTRIES-1:0] near_head;
    logic [ENTRIES-1:0] scan_set;

    at_head   = one_hot(head);
    near_head = at_head | {at_head[ENTRIES-2:0], at_head[ENTRIES-1]} | {at_head[ENTRIES-3:0], at_head[ENTRIES-1:ENTRIES-2]}
              | {at_head[0], at_head[ENTRIES-1:1]};

    scan_set = valid & ~awaits_bits & ~near_head
             & ~(one_hot(scan_entry) & {ENTRIES{scan_found}})
             & ~(one_hot(scan_busy_entry) & {ENTRIES{scan_busy}})
             & ~(one_hot(scan_released_entry) & {ENTRIES{scan_released}});

    scan_next = oldest(scan_set, from_head);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_found <= 1'b0;
    end else begin
      scan_found <= scan_next[ENTRY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    scan_entry <= scan_next[ENTRY_BITS-1:0];
  end

  // ====================================================================
  // Results applied in place
  // ====================================================================
  // A result that cannot be applied at the head is applied to the oldest
  // tentative entry where it stands. Its candidates lose their killed
  // pixels, and the entry then waits like a held write, so the result
  // leaves the result port at once. The entry behind the head may still be
  // valid for a clock after the head released it, so it is left out.
  always_comb begin
    place_next  = oldest(valid & awaits_bits & ~one_hot(head - 1'b1), from_head);
    place_found = place_next[ENTRY_BITS];
    place_at    = one_hot(place_next[ENTRY_BITS-1:0]);
  end

  assign scan_buffer = tag_buffer[scan_entry];
  assign scan_addr   = tag_addr[scan_entry];
  assign scan_cand   = tag_cand[scan_entry];
  assign scan_resolved = tag_resolved[scan_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy[0] <= (|held_by_buffer0) | other_busy[0];
      buffer_busy[1] <= (|held_by_buffer1) | other_busy[1];
    end
  end

endmodule
