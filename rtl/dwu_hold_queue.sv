// ----------------------------------------------------------------------
// dwu_hold_queue.sv
// Eight-quad hold queue with HZ and HR stages
// ----------------------------------------------------------------------
module dwu_hold_queue
  import dwu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  quad_t                 in_quad,

  output key_t [KEY_COPIES-1:0] hz_keys,
  output logic                  hr_load,
  input  logic                  hr_hit,
  output logic                  hr_valid,
  output quad_t                 hr_quad,

  input  logic [1:0]            buffer_ready,
  input  logic                  pipe_room,
  input  logic                  read_conflict,
  output logic                  issue,
  output logic                  replay
);

  quad_t      slot [HOLD_SLOTS];
  quad_t      hz_quad;
  logic [3:0] head;
  logic [3:0] tail;
  logic [3:0] fetch;
  logic [3:0] count;
  logic [3:0] fetch_index;
  logic [1:0] tile_done;
  logic       hz_valid;
  logic       in_fire;
  logic       buffer_open;
  logic       hr_free;
  logic       hz_fill;
  logic       hz_take;
  logic       queued;
  quad_t      next_quad;

  // ====================================================================
  // Queue pointers
  // ====================================================================
  // Pointers carry one wrap bit so that a full queue differs from an empty one.
  assign count    = tail - head;
  assign in_ready = count != 4'd8;
  assign in_fire  = in_valid & in_ready;

  // ====================================================================
  // HR decision
  // ====================================================================
  // A buffer stays closed from the issue of its last quad until the tile port
  // has released it, so the tile after next never renders into a full buffer.
  assign buffer_open = buffer_ready[hr_quad.buffer] & ~tile_done[hr_quad.buffer];
  assign issue       = hr_valid & ~hr_hit & buffer_open & pipe_room & ~read_conflict;
  assign replay      = hr_valid & hr_hit;
  assign hr_free     = ~hr_valid | issue;
  assign hr_load     = hr_free & hz_valid;

  // ====================================================================
  // HZ fetch
  // ====================================================================
  // On a replay the HR quad, still at the head, goes back to HZ and every
  // quad behind it is fetched again.
  assign fetch_index = replay ? head : fetch;
  assign queued      = fetch_index != tail;
  assign next_quad   = queued ? slot[fetch_index[2:0]] : in_quad;
  assign hz_fill     = replay | ~hz_valid | hr_load;
  assign hz_take     = hz_fill & (queued | in_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head      <= '0;
      tail      <= '0;
      fetch     <= '0;
      hz_valid  <= 1'b0;
      hr_valid  <= 1'b0;
      tile_done <= '0;
    end else begin
      if (in_fire) begin
        tail <= tail + 4'd1;
      end
      if (issue) begin
        head <= head + 4'd1;
      end
      if (hz_fill) begin
        hz_valid <= hz_take;
      end
      if (hz_take) begin
        fetch <= fetch_index + 4'd1;
      end
      if (replay) begin
        hr_valid <= 1'b0;
      end else if (hr_free) begin
        hr_valid <= hz_valid;
      end
      for (int b = 0; b < 2; b++) begin
        if (!buffer_ready[b]) begin
          tile_done[b] <= 1'b0;
        end else if (issue & hr_quad.last & (hr_quad.buffer == b[0])) begin
          tile_done[b] <= 1'b1;
        end
      end
    end
  end

  // ====================================================================
  // Quad storage
  // ====================================================================
  always_ff @(posedge clk) begin
    if (in_fire) begin
      slot[tail[2:0]] <= in_quad;
    end
    if (hz_take) begin
      hz_quad <= next_quad;
    end
    if (hr_load) begin
      hr_quad <= hz_quad;
    end
  end

  // ====================================================================
  // Compare keys
  // ====================================================================
  // With 256 entries the HZ key fans out to too many compares for one
  // register, so each share of the tag array gets a copy of its own, loaded
  // with hz_quad.
  if (KEY_COPIES > 1) begin : g_key_copies
    always_ff @(posedge clk) begin
      if (hz_take) begin
        for (int c = 0; c < KEY_COPIES; c++) begin
          hz_keys[c] <= '{buffer: next_quad.buffer, addr: next_quad.addr, words: next_quad.words};
        end
      end
    end
  end else begin : g_key
    assign hz_keys[0] = '{buffer: hz_quad.buffer, addr: hz_quad.addr, words: hz_quad.words};
  end

endmodule
