// ----------------------------------------------------------------------
// dwu_pass_kill.sv
// Pass/kill FIFO and landing slots
// ----------------------------------------------------------------------
module dwu_pass_kill
  import dwu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  result_valid,
  input  logic [3:0]            result_pass,
  input  logic [3:0]            result_cand,
  input  logic                  result_tentative,
  input  logic                  result_buffer,
  input  logic [7:0]            result_addr,
  input  logic [127:0]          result_new,
  input  logic [127:0]          result_old,
  input  logic                  result_hold,
  input  logic [3:0]            result_written,

  output logic                  pk_valid,
  input  logic                  pk_ready,
  output logic [3:0]            pk_pass,
  output logic [3:0]            pk_cand,
  output logic                  pk_tentative,
  output logic [ENTRY_BITS-1:0] pk_entry,
  output logic [2:0]            occupancy,

  output logic                  alloc_request,
  input  logic                  alloc_grant,
  output logic                  alpha_grant,

  output logic                  install,
  output logic [ENTRY_BITS-1:0] install_entry,
  output logic                  install_buffer,
  output logic [7:0]            install_addr,
  output logic [3:0]            install_cand,
  output logic                  install_awaits,
  output logic [255:0]          install_data,

  output claim_t [PK_SLOTS-1:0] landed_claims,
  output logic [1:0]            landed_busy,
  output logic [2:0]            landed_waiting,

  output logic [2:0]            pixels_passed,
  output logic                  tentative_sent
);

  typedef struct packed {
    logic [3:0]            pass;
    logic [3:0]            cand;
    logic                  tentative;
    logic [ENTRY_BITS-1:0] entry;
    logic                  ready;
  } answer_t;

  answer_t               answer [PK_SLOTS];
  answer_t               incoming;
  answer_t               next_answer [PK_SLOTS];
  logic [PK_SLOTS-1:0]   granted;
  logic [2:0]            count;
  logic [2:0]            kept;
  logic                  head_ready;
  logic                  fire;
  logic [PK_SLOTS-1:0]   first_waiting;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [ENTRY_BITS-1:0] next_position;
  logic                  grant_alpha;

  logic [PK_SLOTS-1:0]   landed_valid;
  logic                  landed_buffer [PK_SLOTS];
  logic [7:0]            landed_addr   [PK_SLOTS];
  logic [3:0]            landed_cand   [PK_SLOTS];
  logic [ENTRY_BITS-1:0] landed_entry  [PK_SLOTS];
  logic                  landed_alpha  [PK_SLOTS];
  logic [255:0]          landed_data   [PK_SLOTS];
  logic [2:0]            land_head;
  logic [2:0]            land_alloc;
  logic [2:0]            land_tail;
  logic                  land;
  logic                  waiting;
  logic [2:0]            land_alloc_next;

  // ====================================================================
  // Allocation order
  // ====================================================================
  // The ring runs head (oldest, allocated and not yet installed), alloc
  // (oldest without an entry) and tail. An arriving quad takes the grant
  // only when no landed quad is waiting for an entry. Tentative quads and
  // immediate quads that hold their write both land and take entries in
  // one order, and only the tentative ones are numbered for the combiner.
  assign land            = result_valid & (result_tentative | result_hold);
  assign waiting         = land_alloc != land_tail;
  assign alloc_request   = waiting | land;
  assign land_alloc_next = land_alloc + 3'd1;
  assign grant_alpha     = waiting ? landed_alpha[land_alloc[1:0]] : result_tentative;
  assign alpha_grant     = alloc_grant & grant_alpha;
  assign landed_waiting  = land_tail - land_alloc;

  // ====================================================================
  // Answer FIFO
  // ====================================================================
  // Slot 0 drives the port, and the pk_valid flop is loaded with its ready
  // bit, so no logic sits between a flop and the port. A tentative answer is
  // ready from the edge at which its entry is allocated.
  assign pk_valid = head_ready;
  assign fire     = head_ready & pk_ready;
  assign kept     = count - {2'd0, fire};

  assign incoming.pass      = result_pass;
  assign incoming.cand      = result_cand;
  assign incoming.tentative = result_tentative;
  assign incoming.entry     = result_tentative ? next_entry : '0;
  assign incoming.ready     = ~result_tentative;

  // The oldest answer still waiting is the one a landed tentative quad's
  // grant is for, because entries are allocated in answer order.
  always_comb begin
    logic older_waiting;
    older_waiting = 1'b0;
    for (int i = 0; i < PK_SLOTS; i++) begin
      first_waiting[i] = (i[2:0] < count) & ~answer[i].ready & ~older_waiting;
      older_waiting    = older_waiting | ((i[2:0] < count) & ~answer[i].ready);
    end
  end

  // Next slot contents, with each ready bit split into the part known early
  // and the part that a grant sets. The grant follows a release on the cr_
  // pins, so it enters last.
  for (genvar i = 0; i < PK_SLOTS; i++) begin : g_next
    always_comb begin
      if (result_valid & (kept == i[2:0])) begin
        next_answer[i] = incoming;
        granted[i]     = ~waiting & result_tentative;
      end else if (fire & (i < PK_SLOTS - 1)) begin
        next_answer[i] = answer[(i + 1) % PK_SLOTS];
        granted[i]     = waiting & grant_alpha & first_waiting[(i + 1) % PK_SLOTS];
      end else begin
        next_answer[i] = answer[i];
        granted[i]     = waiting & grant_alpha & first_waiting[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= '0;
      head_ready <= 1'b0;
      for (int i = 0; i < PK_SLOTS; i++) begin
        answer[i] <= '0;
      end
    end else begin
      count      <= kept + {2'd0, result_valid};
      head_ready <= (kept + {2'd0, result_valid} != 3'd0) & (next_answer[0].ready | (alloc_grant & granted[0]));
      for (int i = 0; i < PK_SLOTS; i++) begin
        answer[i]       <= next_answer[i];
        answer[i].ready <= next_answer[i].ready | (alloc_grant & granted[i]);
      end
    end
  end

  assign pk_pass      = answer[0].pass;
  assign pk_cand      = answer[0].cand;
  assign pk_tentative = answer[0].tentative;
  assign pk_entry     = answer[0].entry;
  assign occupancy    = count;

  assign pixels_passed  = fire ? ({2'd0, pk_pass[0]} + {2'd0, pk_pass[1]} + {2'd0, pk_pass[2]} + {2'd0, pk_pass[3]}) : 3'd0;
  assign tentative_sent = fire & pk_tentative;

  // ====================================================================
  // Landing slots
  // ====================================================================
  // Every tentative or holding quad lands here with its tag and entry data.
  // It is installed in the tag array and the queue one clock after its
  // allocation, so those writes start from flops, and its claim lasts until
  // then. Queue positions count every landing, entry numbers only the
  // tentative ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed_valid <= '0;
      land_head    <= '0;
      land_alloc   <= '0;
      land_tail    <= '0;
      next_entry    <= '0;
      next_position <= '0;
    end else begin
      if (install) begin
        landed_valid[land_head[1:0]] <= 1'b0;
        land_head                    <= land_head + 3'd1;
      end
      if (alloc_grant) begin
        land_alloc <= land_alloc_next;
      end
      if (land) begin
        landed_valid[land_tail[1:0]] <= 1'b1;
        land_tail                    <= land_tail + 3'd1;
        next_position                <= next_position + 1'b1;
      end
      if (result_valid & result_tentative) begin
        next_entry <= next_entry + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      landed_buffer[land_tail[1:0]] <= result_buffer;
      landed_addr[land_tail[1:0]]   <= result_addr;
      landed_cand[land_tail[1:0]]   <= result_tentative ? result_cand : result_written;
      landed_entry[land_tail[1:0]]  <= next_position;
      landed_alpha[land_tail[1:0]]  <= result_tentative;
      landed_data[land_tail[1:0]]   <= {result_old, result_new};
    end
  end

  assign install        = land_head != land_alloc;
  assign install_entry  = landed_entry[land_head[1:0]];
  assign install_buffer = landed_buffer[land_head[1:0]];
  assign install_addr   = landed_addr[land_head[1:0]];
  assign install_cand   = landed_cand[land_head[1:0]];
  assign install_awaits = landed_alpha[land_head[1:0]];
  assign install_data   = landed_data[land_head[1:0]];

  for (genvar i = 0; i < PK_SLOTS; i++) begin : g_claim
    assign landed_claims[i] = '{valid: landed_valid[i], buffer: landed_buffer[i], addr: landed_addr[i], words: words_of(landed_cand[i])};
  end

  always_comb begin
    landed_busy = '0;
    for (int i = 0; i < PK_SLOTS; i++) begin
      if (landed_valid[i]) begin
        landed_busy[landed_buffer[i]] = 1'b1;
      end
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================
  // FIFO bound
  assert property (@(posedge clk) disable iff (!rst_n) count <= 3'(PK_SLOTS));

  // no arrival at a full FIFO
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid & (kept == 3'(PK_SLOTS))));

endmodule
