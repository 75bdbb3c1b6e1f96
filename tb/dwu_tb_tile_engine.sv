// ----------------------------------------------------------------------
// dwu_tb_tile_engine.sv
// Tile memory engine model on the tile port
// ----------------------------------------------------------------------

`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif

module dwu_tb_tile_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,
  output logic         tp_cmd_valid,
  input  logic         tp_cmd_ready,
  output logic [1:0]   tp_cmd_op,
  output logic         tp_ld_valid,
  input  logic         tp_ld_ready,
  output logic [127:0] tp_ld_data,
  input  logic         tp_st_valid,
  output logic         tp_st_ready,
  input  logic [127:0] tp_st_data
);

  localparam int COMMANDS = 1024;
  localparam int LOAD_BEATS = 4096;
  localparam int BEATS = 256;
  localparam int ENTRIES = `DWU_QUEUE_ENTRIES;
  localparam string CASES = ENTRIES == 128 ? "tests/cases/" : "tests/cases/q256/";
  localparam logic [63:0] SIGNATURE_START = 64'hCBF29CE484222325;
  localparam logic [63:0] SIGNATURE_PRIME = 64'h00000100000001B3;

  logic [127:0] commands [COMMANDS];
  logic [127:0] loads [LOAD_BEATS];

  // Controls set by the test sequence
  bit enable = 0;
  int next = 0;
  int limit = 0;
  int command_gap_percent = 0;
  int load_gap_percent = 0;
  int store_stall_percent = 0;
  bit eager_loads = 0;

  // Observations
  int errors = 0;
  int accepted = 0;
  int stores_checked = 0;
  int store_beats = 0;
  int load_beats = 0;
  int last_transfer = 0;
  bit overlap_seen = 0;
  bit prepare_overlap_seen = 0;
  int early_releases = 0;
  bit idle = 1;

  int          load_queue [$];
  logic [63:0] store_queue [$];
  int          load_beat = 0;
  int          store_beat = 0;
  logic [63:0] signature = SIGNATURE_START;
  int          current = 0;
  bit          store_held = 0;
  logic [127:0] store_held_data;

  function automatic logic [63:0] fold(logic [63:0] value, logic [127:0] beat);
    for (int pixel = 0; pixel < 4; pixel++) begin
      value = value ^ {32'd0, beat[32*pixel +: 32]};
      value = value * SIGNATURE_PRIME;
    end
    return value;
  endfunction

  initial begin
    string test;
    tp_cmd_valid = 0;
    tp_cmd_op = 0;
    tp_ld_valid = 0;
    tp_ld_data = 0;
    tp_st_ready = 0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    read_cases(test);
  end

  task automatic read_cases(string name);
    $readmemh({CASES, name, "_commands.hex"}, commands);
    $readmemh({CASES, name, "_loads.hex"}, loads);
  endtask

  // ---------------------------------------------------------------- commands

  always @(posedge clk) begin
    automatic bit transfer = tp_cmd_valid && tp_cmd_ready;

    if (transfer) begin
      automatic logic [127:0] word = commands[current];
      accepted++;
      last_transfer = cycle;
      if (word[3]) begin
        errors++;
        $display("ERROR %0d: command %0d was taken, but it must be held", cycle, current);
      end
      if (word[1:0] <= 2'd1 && store_queue.size() != 0) prepare_overlap_seen = 1;
      if (word[1:0] >= 2'd2 && store_queue.size() != 0) begin
        early_releases++;
        $display("release taken at clock %0d with %0d beats of the previous store outstanding", cycle,
                 BEATS - store_beat);
      end
      if (word[1:0] == 2'd1) load_queue.push_back(int'(word[15:8]));
      if (word[1:0] == 2'd2 && !word[2]) store_queue.push_back(word[127:64]);
    end

    if (!rst_n) begin
      tp_cmd_valid <= 0;
    end else if (tp_cmd_valid && !transfer) begin
      tp_cmd_valid <= 1;
    end else if (enable && next < limit && $urandom_range(99) >= command_gap_percent) begin
      current = next;
      next++;
      tp_cmd_valid <= 1;
      tp_cmd_op <= commands[current][1:0];
    end else begin
      tp_cmd_valid <= 0;
    end
  end

  // ---------------------------------------------------------------- load beats

  // Load number of the first load command not yet taken, or -1
  function automatic int upcoming_load();
    for (int index = tp_cmd_valid ? current : next; index < limit; index++) begin
      if (commands[index][1:0] == 2'd1) return int'(commands[index][15:8]);
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    automatic bit transfer = tp_ld_valid && tp_ld_ready;

    if (tp_ld_ready && rst_n && load_queue.size() == 0) begin
      errors++;
      if (errors < 20) $display("ERROR %0d: tp_ld_ready high with no load running", cycle);
    end

    if (transfer) begin
      load_beats++;
      last_transfer = cycle;
      if (store_beat != 0) overlap_seen = 1;
      load_beat++;
      if (load_beat == BEATS) begin
        load_beat = 0;
        void'(load_queue.pop_front());
      end
    end

    if (!rst_n) begin
      tp_ld_valid <= 0;
      load_queue.delete();
      load_beat = 0;
    end else if (tp_ld_valid && !transfer) begin
      tp_ld_valid <= 1;
    end else if (load_queue.size() != 0 && $urandom_range(99) >= load_gap_percent) begin
      tp_ld_valid <= 1;
      tp_ld_data <= loads[load_queue[0] * BEATS + load_beat];
    end else if (eager_loads && enable && load_queue.size() == 0 && upcoming_load() >= 0) begin
      // the first beat of a load waits on the port before its command is taken
      tp_ld_valid <= 1;
      tp_ld_data <= loads[upcoming_load() * BEATS];
    end else begin
      tp_ld_valid <= 0;
    end
  end

  // ---------------------------------------------------------------- store beats

  always @(posedge clk) begin
    if (tp_st_valid && !tp_st_ready && rst_n && store_queue.size() == 0) begin
      errors++;
      if (errors < 20) $display("ERROR %0d: tp_st_valid high with no store running", cycle);
    end
    if (store_held && rst_n && (!tp_st_valid || tp_st_data !== store_held_data)) begin
      errors++;
      if (errors < 20) $display("ERROR %0d: store beat changed before its transfer", cycle);
    end
    store_held = tp_st_valid && !tp_st_ready && rst_n;
    store_held_data = tp_st_data;
    if (tp_st_valid && tp_st_ready && rst_n) begin
      store_beats++;
      last_transfer = cycle;
      if (store_queue.size() == 0) begin
        errors++;
        if (errors < 20) $display("ERROR %0d: store beat with no store due", cycle);
      end else begin
        signature = fold(signature, tp_st_data);
        store_beat++;
        if (store_beat == BEATS) begin
          if (signature !== store_queue[0]) begin
            errors++;
            $display("ERROR %0d: store %0d signature %h, expected %h", cycle, stores_checked, signature,
                     store_queue[0]);
          end
          stores_checked++;
          void'(store_queue.pop_front());
          store_beat = 0;
          signature = SIGNATURE_START;
        end
      end
    end

    if (!rst_n) begin
      store_queue.delete();
      store_beat = 0;
      signature = SIGNATURE_START;
    end
    tp_st_ready <= $urandom_range(99) >= store_stall_percent;
    idle = next >= limit && !tp_cmd_valid && load_queue.size() == 0 && store_queue.size() == 0;
  end

endmodule
