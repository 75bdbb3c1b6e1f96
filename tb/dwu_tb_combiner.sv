// ----------------------------------------------------------------------
// dwu_tb_combiner.sv
// Fragment combiner model, pass/kill checker and result source
// ----------------------------------------------------------------------

`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif

module dwu_tb_combiner #(
  localparam int ENTRIES = `DWU_QUEUE_ENTRIES,
  localparam int ENTRY_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  int                    cycle,
  input  logic                  pk_valid,
  output logic                  pk_ready,
  input  logic [3:0]            pk_pass,
  input  logic [3:0]            pk_cand,
  input  logic                  pk_tentative,
  input  logic [ENTRY_BITS-1:0] pk_entry,
  output logic                  cr_valid,
  input  logic                  cr_ready,
  output logic [ENTRY_BITS-1:0] cr_entry,
  output logic [3:0]            cr_kill
);

  localparam int QUADS = 16384;
  localparam string CASES = ENTRIES == 128 ? "tests/cases/" : "tests/cases/q256/";

  // ---------------------------------------------------------------- expected answers

  // pass 3:0, candidates 7:4, tentative 8, entry 19:12, kill 23:20, lost 24, entry bit named inverted 25
  logic [27:0] expect_word [QUADS];
  int          pk_cycle [QUADS];

  // Controls set by the test sequence
  int next = 0;
  int limit = 0;
  int round_trip_min = 100;
  int round_trip_max = 100;
  int ready_mode = 0;
  int stall_percent = 0;
  int gap_percent = 0;
  bit keep_stale = 0;
  int stale_release = 0;
  bit stray_request = 0;
  logic [ENTRY_BITS-1:0] stray_entry = 0;

  // Observations
  int errors = 0;
  int received = 0;
  int results_sent = 0;
  int stale_sent = 0;
  int last_transfer = 0;
  int outstanding_max = 0;
  int cr_wait = 0;
  int cr_wait_max = 0;
  int queued = 0;
  int candidate_words = 0;
  int split_words = 0;
  bit first_result_armed = 0;
  int first_result_cycle = 0;
  int first_result_pending = 0;

  // ---------------------------------------------------------------- result queue

  typedef struct packed {
    logic [ENTRY_BITS-1:0] entry;
    logic [3:0] kill;
    int         due;
  } result_t;

  result_t queue [$];
  result_t stale [$];
  bit      pending [ENTRIES];
  int      pending_count = 0;
  logic [ENTRY_BITS-1:0] head = 0;
  bit      sending_stray = 0;
  bit      answer_held = 0;
  logic [8+ENTRY_BITS:0] answer_held_data;
  bit      sending_stale = 0;

  function automatic void clear_through(logic [ENTRY_BITS-1:0] entry);
    if (!pending[entry]) return;
    while (head != entry) begin
      if (pending[head]) begin
        pending[head] = 0;
        pending_count--;
      end
      head++;
    end
    pending[entry] = 0;
    pending_count--;
    head = entry + 1'b1;
  endfunction

  task automatic flush(bit keep);
    if (keep) begin
      foreach (queue[i]) stale.push_back(queue[i]);
    end
    queue.delete();
    foreach (pending[i]) pending[i] = 0;
    pending_count = 0;
    head = 0;
  endtask

  initial begin
    string test;
    pk_ready = 0;
    cr_valid = 0;
    cr_entry = 0;
    cr_kill = 0;
    foreach (pending[i]) pending[i] = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    read_cases(test);
  end

  task automatic read_cases(string name);
    $readmemh({CASES, name, "_expect.hex"}, expect_word);
  endtask

  // ---------------------------------------------------------------- pass/kill port

  always @(posedge clk) begin
    if (answer_held && rst_n && (!pk_valid || {pk_pass, pk_cand, pk_tentative, pk_entry} !== answer_held_data)) begin
      errors++;
      if (errors < 20) $display("ERROR %0d: pass/kill output changed before its transfer", cycle);
    end
    answer_held = pk_valid && !pk_ready && rst_n;
    answer_held_data = {pk_pass, pk_cand, pk_tentative, pk_entry};
    if (pk_valid && pk_ready && rst_n) begin
      automatic logic [27:0] word = expect_word[next];
      automatic int index = next;
      last_transfer = cycle;
      if (next >= limit) begin
        errors++;
        $display("ERROR %0d: pass/kill transfer with no quad due (pass %b)", cycle, pk_pass);
      end else begin
        pk_cycle[index] = cycle;
        if (pk_pass !== word[3:0] || pk_cand !== word[7:4] || pk_tentative !== word[8]
            || pk_entry !== word[12 +: ENTRY_BITS]) begin
          errors++;
          if (errors < 20)
            $display("ERROR %0d: quad %0d pass %b cand %b tentative %b entry %0d, expected %b %b %b %0d",
                     cycle, index, pk_pass, pk_cand, pk_tentative, pk_entry,
                     word[3:0], word[7:4], word[8], word[12 +: ENTRY_BITS]);
        end
        if (pk_tentative) begin
          if (pending[pk_entry]) begin
            errors++;
            $display("ERROR %0d: quad %0d got entry %0d, which is still pending", cycle, index, pk_entry);
          end else begin
            pending[pk_entry] = 1;
            pending_count++;
            if (pending_count > outstanding_max) outstanding_max = pending_count;
          end
          if (!word[24]) begin
            automatic result_t result;
            result.entry = word[25] ? pk_entry ^ ENTRY_BITS'(ENTRIES / 2) : pk_entry;
            result.kill = word[23:20];
            result.due = cycle + $urandom_range(round_trip_max, round_trip_min);
            queue.push_back(result);
            for (int w = 0; w < 2; w++) begin
              if (pk_cand[2*w +: 2] != 0) candidate_words++;
              if (pk_cand[2*w +: 2] == 2'b11 && ^word[20 + 2*w +: 2]) split_words++;
            end
          end
        end
        next++;
        received++;
      end
    end

    case (ready_mode)
      0: pk_ready <= $urandom_range(99) >= stall_percent;
      1: pk_ready <= queue.size() == 0;
      3: pk_ready <= cycle % 4 == 0;
      default: pk_ready <= 0;
    endcase
  end

  // ---------------------------------------------------------------- combiner result port

  always @(posedge clk) begin
    automatic bit transfer = cr_valid && cr_ready;

    if (cr_valid && !cr_ready) begin
      cr_wait++;
      if (cr_wait > cr_wait_max) cr_wait_max = cr_wait;
    end else begin
      cr_wait = 0;
    end

    if (transfer) begin
      last_transfer = cycle;
      results_sent++;
      if (first_result_armed) begin
        first_result_armed = 0;
        first_result_cycle = cycle;
        first_result_pending = pending_count;
      end
      if (sending_stray) begin
        sending_stray = 0;
        stray_request = 0;
      end else if (sending_stale) begin
        sending_stale = 0;
        stale_sent++;
      end else begin
        clear_through(cr_entry);
        void'(queue.pop_front());
      end
    end

    if (!rst_n) begin
      if (queue.size() != 0 || pending_count != 0) flush(keep_stale);
      cr_valid <= 0;
      sending_stray = 0;
      sending_stale = 0;
    end else if (cr_valid && !transfer) begin
      cr_valid <= 1;
    end else if (stale_release > stale_sent && stale.size() != 0) begin
      automatic result_t result = stale.pop_front();
      sending_stale = 1;
      cr_valid <= 1;
      cr_entry <= result.entry;
      cr_kill  <= result.kill;
    end else if (stray_request && queue.size() == 0) begin
      sending_stray = 1;
      cr_valid <= 1;
      cr_entry <= stray_entry;
      cr_kill  <= 4'b0000;
    end else if (queue.size() != 0 && queue[0].due <= cycle + 1 && $urandom_range(99) >= gap_percent) begin
      cr_valid <= 1;
      cr_entry <= queue[0].entry;
      cr_kill  <= queue[0].kill;
    end else begin
      cr_valid <= 0;
    end
    queued = queue.size();
  end

endmodule
