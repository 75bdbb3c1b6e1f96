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

  input  logic                  release_head,
  output logic [ENTRY_BITS-1:0] head,
  output logic [ENTRY_BITS-1:0] head_next,
  output logic [ENTRY_BITS:0]   count,
  output logic                  head_buffer,
  output logic [7:0]            head_addr,
  output logic [3:0]            head_cand,
  output logic                  head_installed,
  output logic                  next_installed,

  input  logic [1:0]            other_busy,
  output logic [1:0]            buffer_busy
);

  localparam int KEY_SHARE = ENTRIES / KEY_COPIES;

  logic [ENTRIES-1:0]    valid;
  logic                  tag_buffer [ENTRIES];
  logic [7:0]            tag_addr   [ENTRIES];
  logic [3:0]            tag_cand   [ENTRIES];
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
    end else begin
      if (released) begin
        valid[released_entry] <= 1'b0;
      end
      if (install) begin
        valid[install_entry] <= 1'b1;
      end
      released       <= release_head;
      released_entry <= head;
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

    assign enable = (install & (install_entry == e[ENTRY_BITS-1:0])) | ~rst_n;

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
      end else begin
        buffer_q <= install_buffer;
        addr_q   <= install_addr;
        cand_q   <= install_cand;
      end
    end

    assign tag_buffer[e] = buffer_q;
    assign tag_addr[e]   = addr_q;
    assign tag_cand[e]   = cand_q;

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

  assign head_installed = valid[head];
  assign next_installed = valid[head_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_busy <= '0;
    end else begin
      buffer_busy[0] <= (|held_by_buffer0) | other_busy[0];
      buffer_busy[1] <= (|held_by_buffer1) | other_busy[1];
    end
  end

endmodule
