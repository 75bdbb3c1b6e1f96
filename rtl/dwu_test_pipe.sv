// ----------------------------------------------------------------------
// dwu_test_pipe.sv
// Read, RD and TS stages with write forwarding
// ----------------------------------------------------------------------
module dwu_test_pipe
  import dwu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue,
  input  logic         hr_valid,
  input  quad_t        hr_quad,
  input  logic [3:0]   bank_waiting,
  input  logic         hold_room,
  input  logic [127:0] read_data,

  output logic         read_valid,
  output logic         rd_valid,
  output claim_t       read_claim,
  output claim_t       rd_claim,

  output logic         result_valid,
  output logic [3:0]   result_pass,
  output logic [3:0]   result_cand,
  output logic         result_tentative,
  output logic         result_buffer,
  output logic [7:0]   result_addr,
  output logic [127:0] result_new,
  output logic [127:0] result_old,
  output logic         result_hold,
  output logic         bank_left,
  output logic [3:0]   result_written,

  output logic         write_valid,
  output logic         write_buffer,
  output logic [7:0]   write_addr,
  output logic [1:0]   write_words,
  output logic [127:0] write_data,

  output claim_t       hold_claim,

  output logic         tile_closed,
  output logic         tile_closed_buffer
);

  quad_t        read_quad;
  quad_t        rd_quad;
  logic [127:0] rd_data;
  logic         rd_forward;
  logic         ts_valid;
  logic         ts_buffer;
  logic [7:0]   ts_addr;
  logic [1:0]   ts_words;
  logic [127:0] ts_data;
  logic         ts_last;
  logic         read_match;
  logic [127:0] merged_read;
  logic [127:0] stored;
  logic [3:0]   pass;
  logic [3:0]   write;
  logic [127:0] updated;
  logic         alpha;
  logic         ts_hold;
  logic         follower_read;
  logic         hold_allowed;
  logic         follower_hr;

  // ====================================================================
  // Read stage
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_quad <= hr_quad;
    end
  end

  // TS write taken at the edge that registers this read
  assign read_match = (ts_buffer == read_quad.buffer) & (ts_addr == read_quad.addr);

  for (genvar w = 0; w < 2; w++) begin : g_read_merge
    assign merged_read[64*w +: 64] = (read_match & ts_words[w]) ? ts_data[64*w +: 64] : read_data[64*w +: 64];
  end

  // ====================================================================
  // RD stage
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= read_valid;
    end
  end

  // The quad now leaving RD writes at the end of the next clock, after this
  // quad's read, so its write is merged in RD.
  always_ff @(posedge clk) begin
    if (read_valid) begin
      rd_quad    <= read_quad;
      rd_data    <= merged_read;
      rd_forward <= rd_valid & (rd_quad.buffer == read_quad.buffer) & (rd_quad.addr == read_quad.addr);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_rd_merge
    assign stored[64*w +: 64] = (rd_forward & ts_words[w]) ? ts_data[64*w +: 64] : rd_data[64*w +: 64];
  end

  // ====================================================================
  // Lanes
  // ====================================================================
  for (genvar p = 0; p < 4; p++) begin : g_lane
    dwu_test_lane u_lane (
      .covered  (rd_quad.cov[p]),
      .depth_in (rd_quad.depth[24*p +: 24]),
      .sref     (rd_quad.sref),
      .stored   (stored[32*p +: 32]),
      .state    (rd_quad.state),
      .pass     (pass[p]),
      .write    (write[p]),
      .result   (updated[32*p +: 32])
    );
  end

  assign alpha            = rd_quad.state.alpha;
  assign result_valid     = rd_valid;
  assign result_pass      = pass;
  assign result_cand      = alpha ? write : 4'd0;
  assign result_tentative = alpha & (|write);
  assign result_buffer    = rd_quad.buffer;
  assign result_addr      = rd_quad.addr;
  assign result_new       = updated;
  assign result_old       = stored;
  // An immediate quad whose store bank has an older write waiting in the
  // commit slots holds its own write in the deferred queue, and that older
  // write takes the bank in its place. The choice is made in RD, so the
  // quads behind it either read before its write would have been taken and
  // take its data by forwarding, or are compared with its claim. A quad
  // already in read or HR on one of its covered words passed HZ without
  // that claim and would write the word before the held write, so the quad
  // then does not hold. Covered words stand in for written ones, so that
  // the choice does not wait for the lanes.
  assign follower_read = read_valid & (read_quad.buffer == rd_quad.buffer) & (read_quad.addr == rd_quad.addr)
                       & (|(read_quad.words & rd_quad.words));
  assign follower_hr   = hr_valid & (hr_quad.buffer == rd_quad.buffer) & (hr_quad.addr == rd_quad.addr)
                       & (|(hr_quad.words & rd_quad.words));
  assign hold_allowed     = rd_valid & ~alpha & bank_waiting[{rd_quad.buffer, bank_of(rd_quad.addr)}] & hold_room
                          & ~follower_read & ~follower_hr;
  assign result_hold      = hold_allowed & (|write);

  // The TS quad of the next clock leaves its bank free if it is
  // alpha-tested, holds its write or writes nothing, so this early term
  // serves the choice of the front write slot.
  assign bank_left        = rd_valid & (alpha | hold_allowed);
  assign result_written   = write;

  // ====================================================================
  // TS stage
  // ====================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid    <= 1'b0;
      ts_words    <= '0;
      ts_hold     <= 1'b0;
      tile_closed <= 1'b0;
    end else begin
      ts_valid    <= rd_valid;
      ts_words    <= (rd_valid & ~alpha) ? words_of(write) : 2'd0;
      ts_hold     <= result_hold;
      tile_closed <= ts_valid & ts_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      ts_buffer <= rd_quad.buffer;
      ts_addr   <= rd_quad.addr;
      ts_data   <= updated;
      ts_last   <= rd_quad.last;
    end
    if (ts_valid) begin
      tile_closed_buffer <= ts_buffer;
    end
  end

  // A held write still forwards to the two quads behind it, but goes to
  // the deferred queue instead of the store.
  assign write_valid  = (|ts_words) & ~ts_hold;
  assign write_buffer = ts_buffer;
  assign write_addr   = ts_addr;
  assign write_words  = ts_words;
  assign write_data   = ts_data;

  assign hold_claim = '{valid: ts_hold, buffer: ts_buffer, addr: ts_addr, words: ts_words};

  // ====================================================================
  // Alpha quads in flight
  // ====================================================================
  assign read_claim = '{valid: read_valid & read_quad.state.alpha, buffer: read_quad.buffer, addr: read_quad.addr, words: read_quad.words};
  assign rd_claim   = '{valid: rd_valid & rd_quad.state.alpha, buffer: rd_quad.buffer, addr: rd_quad.addr, words: rd_quad.words};

endmodule
