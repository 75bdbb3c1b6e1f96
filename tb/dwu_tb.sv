// ----------------------------------------------------------------------
// dwu_tb.sv
// Self-checking top-level testbench of the DWU
// ----------------------------------------------------------------------

`ifndef DWU_QUEUE_ENTRIES
`define DWU_QUEUE_ENTRIES 128
`endif
`ifndef DWU_TOP
`define DWU_TOP dwu
`endif

module dwu_tb;

  localparam int ENTRIES = `DWU_QUEUE_ENTRIES;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam string CASES = ENTRIES == 128 ? "tests/cases/" : "tests/cases/q256/";

  // ================================================================ clocks and resets

  real  period_ns = 1.0;
  real  ring_period_ns = 9.97;
  logic clk = 0;
  logic rg_clk = 0;
  logic rst_n = 0;
  logic rg_rst_n = 0;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_period_ns * 0.37);
    forever #(ring_period_ns / 2.0) rg_clk = ~rg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ================================================================ ports

  logic         qi_valid;
  logic         qi_ready;
  logic [7:0]   qi_addr;
  logic [95:0]  qi_depth;
  logic [3:0]   qi_cov;
  logic [7:0]   qi_sref;
  logic [2:0]   qi_state;
  logic         qi_last;
  logic         pk_valid;
  logic         pk_ready;
  logic [3:0]   pk_pass;
  logic [3:0]   pk_cand;
  logic         pk_tentative;
  logic [ENTRY_BITS-1:0] pk_entry;
  logic         cr_valid;
  logic         cr_ready;
  logic [ENTRY_BITS-1:0] cr_entry;
  logic [3:0]   cr_kill;
  logic         tp_cmd_valid;
  logic         tp_cmd_ready;
  logic [1:0]   tp_cmd_op;
  logic         tp_ld_valid;
  logic         tp_ld_ready;
  logic [127:0] tp_ld_data;
  logic         tp_st_valid;
  logic         tp_st_ready;
  logic [127:0] tp_st_data;
  logic         rg_in_valid = 0;
  logic         rg_in_write = 0;
  logic         rg_in_ack = 0;
  logic [3:0]   rg_in_node = 0;
  logic [7:0]   rg_in_addr = 0;
  logic [31:0]  rg_in_data = 0;
  logic         rg_out_valid;
  logic         rg_out_write;
  logic         rg_out_ack;
  logic [3:0]   rg_out_node;
  logic [7:0]   rg_out_addr;
  logic [31:0]  rg_out_data;
  logic [11:0]  scan_out;

  `DWU_TOP dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rg_clk       (rg_clk),
    .rg_rst_n     (rg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
    .scan_out     (scan_out),
    .qi_valid     (qi_valid),
    .qi_ready     (qi_ready),
    .qi_addr      (qi_addr),
    .qi_depth     (qi_depth),
    .qi_cov       (qi_cov),
    .qi_sref      (qi_sref),
    .qi_state     (qi_state),
    .qi_last      (qi_last),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_pass      (pk_pass),
    .pk_cand      (pk_cand),
    .pk_tentative (pk_tentative),
    .pk_entry     (pk_entry),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_entry     (cr_entry),
    .cr_kill      (cr_kill),
    .tp_cmd_valid (tp_cmd_valid),
    .tp_cmd_ready (tp_cmd_ready),
    .tp_cmd_op    (tp_cmd_op),
    .tp_ld_valid  (tp_ld_valid),
    .tp_ld_ready  (tp_ld_ready),
    .tp_ld_data   (tp_ld_data),
    .tp_st_valid  (tp_st_valid),
    .tp_st_ready  (tp_st_ready),
    .tp_st_data   (tp_st_data),
    .rg_in_valid  (rg_in_valid),
    .rg_in_write  (rg_in_write),
    .rg_in_ack    (rg_in_ack),
    .rg_in_node   (rg_in_node),
    .rg_in_addr   (rg_in_addr),
    .rg_in_data   (rg_in_data),
    .rg_out_valid (rg_out_valid),
    .rg_out_write (rg_out_write),
    .rg_out_ack   (rg_out_ack),
    .rg_out_node  (rg_out_node),
    .rg_out_addr  (rg_out_addr),
    .rg_out_data  (rg_out_data)
  );

  dwu_tb_raster raster (
    .clk      (clk),
    .rst_n    (rst_n),
    .cycle    (cycle),
    .qi_valid (qi_valid),
    .qi_ready (qi_ready),
    .qi_addr  (qi_addr),
    .qi_depth (qi_depth),
    .qi_cov   (qi_cov),
    .qi_sref  (qi_sref),
    .qi_state (qi_state),
    .qi_last  (qi_last)
  );

  dwu_tb_combiner combiner (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_pass      (pk_pass),
    .pk_cand      (pk_cand),
    .pk_tentative (pk_tentative),
    .pk_entry     (pk_entry),
    .cr_valid     (cr_valid),
    .cr_ready     (cr_ready),
    .cr_entry     (cr_entry),
    .cr_kill      (cr_kill)
  );

  dwu_tb_tile_engine tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .tp_cmd_valid (tp_cmd_valid),
    .tp_cmd_ready (tp_cmd_ready),
    .tp_cmd_op    (tp_cmd_op),
    .tp_ld_valid  (tp_ld_valid),
    .tp_ld_ready  (tp_ld_ready),
    .tp_ld_data   (tp_ld_data),
    .tp_st_valid  (tp_st_valid),
    .tp_st_ready  (tp_st_ready),
    .tp_st_data   (tp_st_data)
  );

  // ================================================================ case data

  localparam int SEGMENT_WORDS = 40;
  localparam int FLAG_CONFIG = 1;
  localparam int FLAG_CHECK = 2;
  localparam int FLAG_STRAY = 4;
  localparam int FLAG_HAZARDS = 8;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS = 8'h01;
  localparam logic [7:0] CLEAR_VALUE_ADDRESS = 8'h02;
  localparam logic [7:0] STATUS_ADDRESS = 8'h03;
  localparam logic [7:0] SNAPSHOT_ADDRESS = 8'h04;
  localparam logic [7:0] ERROR_CLEAR_ADDRESS = 8'h05;
  localparam logic [7:0] COUNTER_ADDRESS = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h44570100;

  logic [31:0] segments [16 * SEGMENT_WORDS];
  string       test;
  int          seed = 1;
  int          errors = 0;
  bit          finished = 0;
  bit          toggling = 0;

  function automatic logic [31:0] word(int segment, int index);
    return segments[segment * SEGMENT_WORDS + index];
  endfunction

  function automatic logic [7:0] core_address(int index);
    if (index == 0) return CONTROL_ADDRESS;
    if (index == 1) return CLEAR_VALUE_ADDRESS;
    if (index < 10) return 8'h10 + 8'(index - 2);
    return 8'h18 + 8'(index - 10);
  endfunction

  function automatic logic [31:0] default_value(int index);
    if (index == 0) return 32'h00000001;
    if (index == 1) return 32'h00FFFFFF;
    if (index < 10) return 32'h000000E9;
    return 32'h0000FFFF;
  endfunction

  // ================================================================ verdict

  task automatic error(string message);
    errors++;
    if (errors < 40) $display("ERROR %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    int total;
    if (finished) return;
    finished = 1;
    total = errors + combiner.errors + tile.errors;
    $display("quads sent %0d, answers %0d, results %0d, stores checked %0d, errors %0d",
             raster.sent, combiner.received, combiner.results_sent, tile.stores_checked, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fatal(string message);
    error(message);
    finish_bench();
  endtask

  // ================================================================ ring master

  task automatic ring_packet(input bit write, input logic [3:0] node, input bit ack, input logic [7:0] address,
                             input logic [31:0] data, output bit out_valid, output bit out_write,
                             output bit out_ack, output logic [3:0] out_node, output logic [7:0] out_address,
                             output logic [31:0] out_data);
    @(posedge rg_clk);
    #1;
    rg_in_valid = 1;
    rg_in_write = write;
    rg_in_ack   = ack;
    rg_in_node  = node;
    rg_in_addr  = address;
    rg_in_data  = data;
    @(posedge rg_clk);
    #1;
    rg_in_valid = 0;
    out_valid   = rg_out_valid;
    out_write   = rg_out_write;
    out_ack     = rg_out_ack;
    out_node    = rg_out_node;
    out_address = rg_out_addr;
    out_data    = rg_out_data;
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    bit valid, write, ack;
    logic [3:0] node;
    logic [7:0] out_address;
    logic [31:0] out_data;
    ring_packet(1, 0, 0, address, data, valid, write, ack, node, out_address, out_data);
    if (!valid || !write || !ack || node != 0 || out_address != address || out_data != data)
      error($sformatf("ring write %02h: returned valid %b write %b ack %b node %0d address %02h data %08h",
                      address, valid, write, ack, node, out_address, out_data));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    bit valid, write, ack;
    logic [3:0] node;
    logic [7:0] out_address;
    ring_packet(0, 0, 0, address, 32'h0, valid, write, ack, node, out_address, data);
    if (!valid || write || !ack || node != 0 || out_address != address)
      error($sformatf("ring read %02h: returned valid %b write %b ack %b node %0d address %02h",
                      address, valid, write, ack, node, out_address));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] data;
    ring_read(address, data);
    if (data !== expected) error($sformatf("ring register %02h reads %08h, expected %08h", address, data, expected));
  endtask

  task automatic wait_status_clear(int bit_index);
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      ring_read(STATUS_ADDRESS, status);
      if (!status[bit_index]) return;
    end
    fatal($sformatf("STATUS bit %0d stays set", bit_index));
  endtask

  task automatic program_config(int segment);
    for (int index = 0; index < 18; index++) ring_write(core_address(index), word(segment, 16 + index));
    wait_status_clear(1);
    for (int index = 0; index < 18; index++) ring_expect(core_address(index), word(segment, 16 + index));
  endtask

  task automatic check_registers_default();
    for (int index = 0; index < 18; index++) ring_expect(core_address(index), default_value(index));
  endtask

  // Hazard replay counter at the last check
  bit replay_waived = 0;
  int replays_counted = 0;

  // Snapshot the core counters and compare them with the segment's expected values
  task automatic check_counters(int segment, bit check_stalls = 0);
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] mask = word(segment, 7);
    logic [31:0] expected_errors = word(segment, 6);
    ring_write(SNAPSHOT_ADDRESS, 32'h1);
    wait_status_clear(2);
    ring_read(STATUS_ADDRESS, status);
    if (status[10:8] !== expected_errors[2:0])
      error($sformatf("segment %0d error bits %b, expected %b", segment, status[10:8], expected_errors[2:0]));
    for (int n = 0; n < 8; n++) begin
      ring_read(COUNTER_ADDRESS + 8'(n), value);
      if (mask[n] && value !== word(segment, 8 + n))
        error($sformatf("segment %0d counter %0d is %0d, expected %0d", segment, n, value, word(segment, 8 + n)));
      if (n == 3) begin
        $display("segment %0d hazard replays %0d", segment, value);
        replays_counted = value;
        if ((word(segment, 4) & FLAG_HAZARDS) && value == 0 && !replay_waived)
          error($sformatf("segment %0d counted no hazard replay", segment));
      end
      if (n == 7 && check_stalls && value != raster.stalls)
        error($sformatf("segment %0d stall counter %0d, the input saw %0d", segment, value, raster.stalls));
    end
  endtask

  task automatic read_counter(int n, output logic [31:0] value);
    ring_write(SNAPSHOT_ADDRESS, 32'h1);
    wait_status_clear(2);
    ring_read(COUNTER_ADDRESS + 8'(n), value);
  endtask

  // ================================================================ segments

  task automatic set_ranges(int segment);
    raster.next = word(segment, 0);
    raster.limit = word(segment, 0) + word(segment, 1);
    raster.enable = 1;
    combiner.next = word(segment, 0);
    combiner.limit = word(segment, 0) + word(segment, 1);
    tile.next = word(segment, 2);
    tile.limit = word(segment, 2) + word(segment, 3);
    tile.enable = 1;
  endtask

  task automatic start_segment(int segment);
    if (word(segment, 4) & FLAG_CONFIG) program_config(segment);
    set_ranges(segment);
  endtask

  function automatic bit segment_done();
    return raster.next >= raster.limit && !qi_valid && combiner.next >= combiner.limit && combiner.queued == 0
           && !cr_valid && tile.next >= tile.limit && tile.idle;
  endfunction

  task automatic wait_segment(int segment, int limit_cycles = 200000);
    int start = cycle;
    int steady = 0;
    while (steady < 4) begin
      @(posedge clk);
      steady = segment_done() ? steady + 1 : 0;
      if (cycle - start > limit_cycles)
        fatal($sformatf("segment %0d stalls: quads %0d of %0d sent, answers %0d of %0d, results owed %0d, commands %0d of %0d",
                        segment, raster.next, raster.limit, combiner.next, combiner.limit, combiner.queued,
                        tile.next, tile.limit));
    end
  endtask

  task automatic finish_segment(int segment, bit check_stalls = 0);
    wait_segment(segment);
    if (word(segment, 4) & FLAG_STRAY) begin
      combiner.stray_entry = ENTRY_BITS'(word(segment, 5));
      combiner.stray_request = 1;
      wait_until_stray();
    end
    if (word(segment, 4) & FLAG_CHECK) begin
      repeat (40) @(posedge clk);
      check_counters(segment, check_stalls);
    end
    $display("segment %0d done at clock %0d: %0d answers, %0d stores checked", segment, cycle, combiner.received,
             tile.stores_checked);
  endtask

  task automatic wait_until_stray();
    int start = cycle;
    while (combiner.stray_request) begin
      @(posedge clk);
      if (cycle - start > 2000) fatal("stray result not taken");
    end
  endtask

  // A snapshot after an ERROR_CLEAR shows that the clear has reached the core
  task automatic segment_write(int segment);
    logic [31:0] address = word(segment, 35);
    logic [31:0] status;
    logic [31:0] cleared = word(segment, 36);
    if (!address[31]) return;
    ring_write(address[7:0], word(segment, 36));
    if (address[7:0] == ERROR_CLEAR_ADDRESS) begin
      ring_write(SNAPSHOT_ADDRESS, 32'h1);
      wait_status_clear(2);
      ring_read(STATUS_ADDRESS, status);
      if ((status[10:8] & cleared[2:0]) != 0) error($sformatf("error bits %b after ERROR_CLEAR %b", status[10:8], cleared[2:0]));
    end
  endtask

  task automatic policies(int quad_gap, int pk_stall, int trip_min, int trip_max, int result_gap, int store_stall,
                          int load_gap, int command_gap);
    raster.gap_percent = quad_gap;
    combiner.stall_percent = pk_stall;
    combiner.round_trip_min = trip_min;
    combiner.round_trip_max = trip_max;
    combiner.gap_percent = result_gap;
    tile.store_stall_percent = store_stall;
    tile.load_gap_percent = load_gap;
    tile.command_gap_percent = command_gap;
  endtask

  // ================================================================ resets

  // Every clk port ready and valid must be low while rst_n is low
  always @(posedge clk) begin
    if (!rst_n && (qi_ready || pk_valid || cr_ready || tp_cmd_ready || tp_ld_ready || tp_st_valid))
      error($sformatf("port active in core reset: qi_ready %b pk_valid %b cr_ready %b tp_cmd_ready %b tp_ld_ready %b tp_st_valid %b",
                      qi_ready, pk_valid, cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid));
  end

  always @(posedge rg_clk) begin
    if (!rg_rst_n && rg_out_valid) error("rg_out_valid high in ring reset");
  end

  bit tentative_taken = 0;

  always @(posedge clk) tentative_taken <= pk_valid && pk_ready && pk_tentative && rst_n;

  // Asserted in mid-clock: the readys and valids must fall before the next edge.
  // In traffic it falls in the clock after a tentative pass/kill transfer, whose
  // event must not reach the counters after the reset.
  task automatic assert_core_reset(bit while_ready = 0);
    logic [5:0] previous;
    for (int tries = 0; tries < 5000; tries++) begin
      @(posedge clk);
      #(period_ns * 0.4);
      if (!while_ready || (qi_valid && qi_ready && (tentative_taken || tries > 2000))) break;
    end
    previous = {qi_ready, pk_valid, cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid};
    rst_n = 0;
    #(period_ns * 0.05);
    $display("core reset at clock %0d after a tentative transfer %b: qi_valid %b, before {qi_ready pk_valid cr_ready tp_cmd_ready tp_ld_ready tp_st_valid} = %b, after %b",
             cycle, tentative_taken, qi_valid, previous, {qi_ready, pk_valid, cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid});
    if ({qi_ready, pk_valid, cr_ready, tp_cmd_ready, tp_ld_ready, tp_st_valid} != 0)
      error("port ready or valid did not fall with rst_n");
  endtask

  // The quad input and the tile commands stay closed until the registers are resent
  task automatic release_core_reset(int closed_cycles = 36);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;

    // the core logic runs from the third edge after the release
    for (int k = 0; k < 3; k++) begin
      @(posedge clk);
      if (qi_ready || tp_cmd_ready || cr_ready) error($sformatf("a ready is high %0d clocks after core reset", k));
    end
    for (int k = 3; k < closed_cycles; k++) begin
      @(posedge clk);
      if (qi_ready || tp_cmd_ready) error($sformatf("qi_ready or tp_cmd_ready high %0d clocks after core reset", k));
    end
  endtask

  task automatic assert_ring_reset();
    @(posedge rg_clk);
    #(ring_period_ns * 0.4);
    rg_rst_n = 0;
    #(period_ns * 0.05);
    if (rg_out_valid) error("rg_out_valid did not fall with rg_rst_n");
  endtask

  task automatic release_ring_reset();
    @(posedge rg_clk);
    #(ring_period_ns * 0.3);
    rg_rst_n = 1;
  endtask

  task automatic power_up(bit ring_late);
    rst_n = 0;
    rg_rst_n = 0;
    #(ring_period_ns * 3);
    if (ring_late) begin
      rst_n = 1;
      repeat (3000) begin
        @(posedge clk);
        if (qi_ready || tp_cmd_ready) begin
          error("qi_ready or tp_cmd_ready high before the ring left reset");
          break;
        end
      end
      rg_rst_n = 1;
    end else begin
      rg_rst_n = 1;
      #(ring_period_ns * 2.3);
      rst_n = 1;
    end
    repeat (4) @(posedge rg_clk);
  endtask

  // A phase on another case set starts from a core reset, so entry and tile
  // numbering restart at 0 as in the set's model
  task automatic next_cases(string name);
    assert_core_reset();
    raster.enable = 0;
    tile.enable = 0;
    combiner.flush(0);
    repeat (20) @(posedge clk);
    $readmemh({CASES, name, "_segments.hex"}, segments);
    raster.read_cases(name);
    combiner.read_cases(name);
    tile.read_cases(name);
    release_core_reset();
    $display("case set %s after a core reset at clock %0d", name, cycle);
  endtask

  task automatic wait_qi_ready(int limit_cycles = 30000);
    int start = cycle;
    while (!qi_ready) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) fatal("qi_ready does not rise");
    end
  endtask

  // ================================================================ figures

  function automatic int rate(int first, int last);
    int clocks = raster.transfer_cycle[last] - raster.transfer_cycle[first] + 1;
    return (1000 * (last - first + 1)) / clocks;
  endfunction

  // Rate over the steady part of a segment, from its 257th quad to its last
  task automatic steady_rate(int round_trip, int segment, output int value, output int first, output int last);
    policies(0, 0, round_trip, round_trip, 0, 0, 0, 0);
    start_segment(segment);
    finish_segment(segment);
    first = word(segment, 0) + 256;
    last = word(segment, 0) + word(segment, 1) - 1;
    value = rate(first, last);
    if (last - first + 1 < 2048) error("rate window shorter than 2048 quads");
  endtask

  // One quad per clock over the steady part of a segment, 2048 quads or more
  task automatic rate_test(string figure, int round_trip, int segment = 0, bit bounded = 1, output int value);
    int first;
    int last;
    steady_rate(round_trip, segment, value, first, last);
    $display("FIGURE %s %0d", figure, value);
    $display("steady window at a round trip of %0d: quads %0d to %0d, clocks %0d to %0d", round_trip, first, last,
             raster.transfer_cycle[first], raster.transfer_cycle[last]);
    if (figure == "quads_per_kiloclock") begin
      $display("FIGURE steady_start_ns %0d", int'((raster.transfer_cycle[first] + 0.5) * period_ns));
      $display("FIGURE steady_end_ns %0d", int'((raster.transfer_cycle[last] + 0.5) * period_ns));
    end
    if (bounded && value < 1000) error($sformatf("%s %0d is under one quad per clock", figure, value));
  endtask

  // Streams of the mixed and layered case sets, by segment word 38
  localparam int STREAM_SEGMENTS = 6;
  localparam int LAYER_SEGMENTS = 6;
  localparam int STREAM_RANDOM = 1;
  localparam int STREAM_BLOCKS = 2;
  localparam int STREAM_OPAQUE = 3;
  localparam int STREAM_LAYERS = 4;
  localparam int STREAM_HALF_LAYERS = 5;
  localparam int STREAM_HALF_RANDOM = 6;
  localparam int STREAM_HALF_BLOCKS = 7;
  localparam int STREAM_QUARTER_RANDOM = 8;

  // A layered stream is one tile of 1,536 quads, too short for the window of
  // 2,048 quads. Its rate counts from quad round trip + 300, once the first
  // results have come back, to its last quad.
  localparam int LAYER_SETTLE = 300;
  localparam int LAYER_WINDOW_MIN = 768;

  task automatic layered_rate(int round_trip, int segment, output int value, output int first, output int last);
    policies(0, 0, round_trip, round_trip, 0, 0, 0, 0);
    start_segment(segment);
    finish_segment(segment);
    first = word(segment, 0) + round_trip + LAYER_SETTLE;
    last = word(segment, 0) + word(segment, 1) - 1;
    if (last - first + 1 < LAYER_WINDOW_MIN)
      fatal($sformatf("layered window of quads %0d to %0d shorter than %0d quads", first, last, LAYER_WINDOW_MIN));
    value = rate(first, last);
  endtask

  // Each stream of a case set at its round trips
  task automatic stream_segments(int count, inout int mixed, inout int opaque);
    for (int segment = 0; segment < count; segment++) begin
      int kind = word(segment, 38);
      int trip = word(segment, 37);
      int value;
      int first;
      int last;
      string name;
      case (kind)
        STREAM_RANDOM: name = "mixed, kinds drawn per quad";
        STREAM_BLOCKS: name = "mixed, kinds in blocks of 32";
        STREAM_OPAQUE: name = "opaque";
        STREAM_LAYERS: name = "mixed, kinds in layers of 256";
        STREAM_HALF_LAYERS: name = "mixed on half a tile, kinds in layers of 128";
        STREAM_HALF_RANDOM: name = "mixed on half a tile, kinds drawn per quad";
        STREAM_HALF_BLOCKS: name = "mixed on half a tile, kinds in blocks of 32";
        STREAM_QUARTER_RANDOM: name = "mixed on a quarter tile, kinds drawn per quad";
        default: fatal($sformatf("segment %0d has no stream kind", segment));
      endcase
      if (kind >= STREAM_LAYERS) layered_rate(trip, segment, value, first, last);
      else steady_rate(trip, segment, value, first, last);
      $display("%s at a round trip of %0d: %0d quads per kiloclock, quads %0d to %0d in clocks %0d to %0d",
               name, trip, value, first, last, raster.transfer_cycle[first], raster.transfer_cycle[last]);
      if (kind == STREAM_OPAQUE) opaque = opaque < 0 || value < opaque ? value : opaque;
      else mixed = mixed < 0 || value < mixed ? value : mixed;
    end
  endtask

  // Each figure is the lowest rate of its streams at their round trips, and
  // every stream must hold one quad per clock.
  task automatic stream_rates();
    int mixed = -1;
    int opaque = -1;
    next_cases("mixed");
    stream_segments(STREAM_SEGMENTS, mixed, opaque);
    next_cases("layered");
    stream_segments(LAYER_SEGMENTS, mixed, opaque);
    $display("FIGURE mixed_quads_per_kiloclock %0d", mixed);
    $display("FIGURE opaque_quads_per_kiloclock %0d", opaque);
    if (mixed < 1000) error($sformatf("a mixed stream ran at %0d quads per kiloclock", mixed));
    if (opaque < 1000) error($sformatf("an opaque stream ran at %0d quads per kiloclock", opaque));
  endtask

  // Commit waits of the commit_wait case set, by segment word 38
  localparam int WAIT_SEGMENTS = 9;
  localparam int WAIT_URGENT = 1;
  localparam int WAIT_REVISIT = 2;

  // No result may wait more than 40 clocks for cr_ready. The rate of
  // segment 0 counts from quad round trip + 32, once the burst's commits
  // are written, to its last quad.
  localparam int WAIT_SETTLE = 32;

  task automatic commit_waits();
    next_cases("commit_wait");
    for (int segment = 0; segment < WAIT_SEGMENTS; segment++) begin
      int kind = word(segment, 38);
      int trip = word(segment, 37);
      int first = word(segment, 0) + trip + WAIT_SETTLE;
      int last = word(segment, 0) + word(segment, 1) - 1;
      policies(0, 0, trip, trip, 0, 0, 0, 0);
      combiner.cr_wait_max = 0;
      // Holding immediate writers let the commit write before the revisit arrives, so these locked flags need no replay
      replay_waived = kind == WAIT_REVISIT;
      start_segment(segment);
      finish_segment(segment);
      replay_waived = 0;
      case (kind)
        WAIT_URGENT: begin
          $display("longest result wait behind immediate quads %0d clocks, %0d quads per kiloclock, quads %0d to %0d in clocks %0d to %0d",
                   combiner.cr_wait_max, rate(first, last), first, last, raster.transfer_cycle[first],
                   raster.transfer_cycle[last]);
          if (combiner.cr_wait_max > 40)
            error($sformatf("a result waited %0d clocks behind immediate quads", combiner.cr_wait_max));
        end
        WAIT_REVISIT: $display("quad on a waiting commit's word, segment %0d: longest result wait %0d clocks, replay counter %0d",
                               segment, combiner.cr_wait_max, replays_counted);
        default: fatal($sformatf("segment %0d has no commit wait kind", segment));
      endcase
    end
  endtask

  // One-bank segments of the one_bank case set, by segment word 38
  localparam int BANK_SEGMENTS = 10;
  localparam int BANK_WAIT = 1;
  localparam int BANK_REVISIT = 2;

  // Every quad reads the store bank of even parity, so the write slots wait.
  // A quad on a waiting commit's word is held, which the hazard flag of the
  // revisit segments requires. The longest result wait is a figure only.
  task automatic one_bank_waits();
    int longest = 0;
    next_cases("one_bank");
    for (int segment = 0; segment < BANK_SEGMENTS; segment++) begin
      int kind = word(segment, 38);
      int trip = word(segment, 37);
      int first = word(segment, 0);
      int last = word(segment, 0) + word(segment, 1) - 1;
      policies(0, 0, trip, trip, 0, 0, 0, 0);
      combiner.cr_wait_max = 0;
      start_segment(segment);
      finish_segment(segment);
      case (kind)
        BANK_WAIT: begin
          $display("one bank at a round trip of %0d: longest result wait %0d clocks, %0d quads per kiloclock, quads %0d to %0d in clocks %0d to %0d",
                   trip, combiner.cr_wait_max, rate(first, last), first, last, raster.transfer_cycle[first],
                   raster.transfer_cycle[last]);
          longest = combiner.cr_wait_max > longest ? combiner.cr_wait_max : longest;
        end
        BANK_REVISIT: $display("one bank, quad on a waiting commit's word, segment %0d: longest result wait %0d clocks, replay counter %0d",
                               segment, combiner.cr_wait_max, replays_counted);
        default: fatal($sformatf("segment %0d has no one-bank kind", segment));
      endcase
    end
    $display("FIGURE result_wait_clocks %0d", longest);
  endtask

  // Write-order segments of the write_order case set, by segment word 38
  localparam int ORDER_SEGMENTS = 7;
  localparam int ORDER_PAIRS = 1;
  localparam int ORDER_FULL = 2;
  localparam int ORDER_LATE = 3;
  localparam int ORDER_WORDS = 4;

  task automatic write_orders();
    next_cases("write_order");
    for (int segment = 0; segment < ORDER_SEGMENTS; segment++) begin
      int kind = word(segment, 38);
      int trip = word(segment, 37);
      int first = word(segment, 0);
      int last = word(segment, 0) + word(segment, 1) - 1;
      int value;
      logic [31:0] replays_before;
      logic [31:0] replays_after;
      string name;
      policies(0, 0, trip, trip, 0, 0, 0, 0);
      read_counter(3, replays_before);
      start_segment(segment);
      finish_segment(segment);
      read_counter(3, replays_after);
      value = rate(first, last);
      // A quad on the other word of a pending entry's quad does not wait for it.
      if (kind == ORDER_WORDS && replays_after != replays_before)
        error($sformatf("segment %0d counted %0d hazard replays on quads of another word", segment,
                        replays_after - replays_before));
      case (kind)
        ORDER_PAIRS: name = "immediate pairs on one word";
        ORDER_FULL: name = "immediate pairs on one word, queue full";
        ORDER_LATE: name = "quad on a holding quad's word in HR";
        ORDER_WORDS: name = "alpha-tested pairs on the two words of a quad";
        default: fatal($sformatf("segment %0d has no write-order kind", segment));
      endcase
      $display("%s at a round trip of %0d: %0d quads per kiloclock, quads %0d to %0d in clocks %0d to %0d", name, trip,
               value, first, last, raster.transfer_cycle[first], raster.transfer_cycle[last]);
    end
  endtask

  task automatic split_rate(int segment);
    int value;
    combiner.split_words = 0;
    combiner.candidate_words = 0;
    rate_test("split_quads_per_kiloclock", 100, segment, 1, value);
    $display("FIGURE split_word_percent %0d", (100 * combiner.split_words) / combiner.candidate_words);
    $display("split words %0d of %0d written by the combiner's results", combiner.split_words,
             combiner.candidate_words);
  endtask

  // ================================================================ tests

  // At 256 entries the split kills run as a second phase of the workload
  task automatic test_workload();
    int value;
    power_up(0);
    rate_test("quads_per_kiloclock", 100, 0, 1, value);
    if (ENTRIES > 128) split_rate(1);
  endtask

  // The mixed, layered and opaque streams, the commit waits, the one-bank
  // waits and the write-order segments follow on case sets of their own
  task automatic test_round_trip();
    int value;
    power_up(0);
    rate_test("round_trip_quads_per_kiloclock", ENTRIES - 1, 0, 1, value);
    $display("most entries pending %0d", combiner.outstanding_max);
    stream_rates();
    commit_waits();
    one_bank_waits();
    write_orders();
  endtask

  task automatic test_split_kills();
    power_up(0);
    split_rate(0);
  endtask

  // Fully covered overdraw of one tile at the round trip bound of the hazard rule,
  // then of the next tile one clock above it, where quads must wait for commits
  task automatic test_overdraw();
    int bound = word(0, 37);
    int value;
    power_up(0);
    if (word(1, 37) != bound + 1) error("overdraw segments are not at the bound and one clock above it");
    $display("FIGURE overdraw_round_trip_clocks %0d", bound);
    rate_test("overdraw_quads_per_kiloclock", bound, 0, 1, value);
    $display("most entries pending %0d", combiner.outstanding_max);
    rate_test("overdraw_above_bound_quads_per_kiloclock", bound + 1, 1, 0, value);
    if (value >= 1000) error($sformatf("overdraw keeps one quad per clock at a round trip of %0d, above the bound",
                                       bound + 1));
  endtask

  // One quad at a time into an idle block
  task automatic isolated_quads(int segment, int trip, bit wait_results, int bound, output int worst);
    int first = word(segment, 0);
    int count = word(segment, 1);
    int start;
    worst = 0;
    policies(0, 0, trip, trip, 0, 0, 0, 0);
    if (word(segment, 4) & FLAG_CONFIG) program_config(segment);
    tile.next = word(segment, 2);
    tile.limit = word(segment, 2) + word(segment, 3);
    tile.enable = 1;
    combiner.next = first;
    combiner.limit = first + count;
    start = cycle;
    while (tile.accepted < word(segment, 2) + 1) begin
      @(posedge clk);
      if (cycle - start > 5000) fatal("first clear not accepted");
    end
    repeat (300) @(posedge clk);
    for (int index = first; index < first + count; index++) begin
      int latency;
      raster.next = index;
      raster.limit = index + 1;
      raster.enable = 1;
      start = cycle;
      while (combiner.next <= index || (wait_results && combiner.queued != 0)) begin
        @(posedge clk);
        if (cycle - start > 5000) fatal($sformatf("quad %0d not answered", index));
      end
      repeat (wait_results ? 12 : 2) @(posedge clk);
      latency = combiner.pk_cycle[index] - raster.transfer_cycle[index];
      if (latency > worst) worst = latency;
      if (latency > bound) error($sformatf("quad %0d took %0d clocks from input to pass/kill", index, latency));
    end
    finish_segment(segment);
  endtask

  task automatic test_latency();
    int worst;
    int other_word;
    power_up(0);
    isolated_quads(0, 20, 1, 7, worst);
    isolated_quads(1, 300, 0, 7, other_word);
    $display("longest answer beside a pending entry %0d clocks", other_word);
    if (other_word > worst) worst = other_word;
    $display("FIGURE pass_kill_latency_clocks %0d", worst);

    // quads on one word at distances 1 to 3, behind alpha quads and behind immediate writers
    policies(0, 0, 20, 20, 0, 0, 0, 0);
    start_segment(2);
    finish_segment(2);
    held_quad_replays(3);
  endtask

  // A held quad is compared every second clock, so its replays are about half its wait
  task automatic held_quad_replays(int segment);
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    int held;
    int replays;
    int index = word(segment, 0) + 1;
    int start = cycle;
    read_counter(3, replays_before);
    policies(0, 0, 60, 60, 0, 0, 0, 0);
    tile.next = word(segment, 2);
    tile.limit = word(segment, 2) + word(segment, 3);
    tile.enable = 1;
    while (tile.accepted < word(segment, 2) + 1) begin
      @(posedge clk);
      if (cycle - start > 5000) fatal("clear not accepted");
    end
    repeat (300) @(posedge clk);
    combiner.next = word(segment, 0);
    combiner.limit = word(segment, 0) + word(segment, 1);
    raster.next = word(segment, 0);
    raster.limit = word(segment, 0) + word(segment, 1);
    raster.enable = 1;
    finish_segment(segment);
    read_counter(3, replays_after);
    held = combiner.pk_cycle[index] - raster.transfer_cycle[index] - 6;
    replays = replays_after - replays_before;
    $display("quad held %0d clocks behind a pending entry, %0d hazard replays", held, replays);
    if (held < 60) error($sformatf("the quad behind a pending entry was held only %0d clocks", held));
    if (replays < held / 2 - 4 || replays > held / 2 + 4)
      error($sformatf("%0d hazard replays for a quad held %0d clocks, expected about half", replays, held));
  endtask

  task automatic test_no_candidate();
    int worst;
    power_up(0);
    isolated_quads(0, 200, 0, 12, worst);
    $display("longest answer %0d clocks", worst);

    // depth-failed candidates and kill bits of other pixels, each word probed by stencil
    policies(0, 0, 30, 30, 0, 0, 0, 0);
    start_segment(1);
    finish_segment(1);
  endtask

  task automatic test_random();
    power_up(0);
    policies(30, 30, 1, 160, 20, 30, 30, 50);
    for (int segment = 0; segment < 2; segment++) begin
      start_segment(segment);
      finish_segment(segment);
    end

    // results one clock after their pass/kill, commits behind read streams
    policies(0, 0, 1, 1, 0, 0, 0, 0);
    start_segment(2);
    finish_segment(2);
  endtask

  // A result waits at most one clock per entry that it skips, plus two while
  // the oldest tentative entry is installed. Skips are counted from the
  // combiner's oldest pending entry when the wait begins.
  localparam int INSTALL_CLOCKS = 2;
  int result_wait = 0;
  int result_skips = 0;
  int skip_wait_longest = 0;
  int skip_wait_longest_skips = 0;
  int skip_wait_worst = 0;
  int skip_wait_worst_skips = 0;

  function automatic int skipped_entries();
    int count = 0;
    if (!combiner.pending[cr_entry]) return 0;
    for (int entry = combiner.head; entry != cr_entry; entry = (entry + 1) % ENTRIES) count += combiner.pending[entry];
    return count;
  endfunction

  task automatic skip_wait_clear();
    skip_wait_longest = 0;
    skip_wait_longest_skips = 0;
    skip_wait_worst = 0;
    skip_wait_worst_skips = 0;
  endtask

  always @(posedge clk) begin
    if (cr_valid && !cr_ready && rst_n) begin
      if (result_wait == 0) result_skips = skipped_entries();
      result_wait++;
      if (result_wait > skip_wait_longest) begin
        skip_wait_longest = result_wait;
        skip_wait_longest_skips = result_skips;
      end
      if (result_wait - result_skips > skip_wait_worst - skip_wait_worst_skips) begin
        skip_wait_worst = result_wait;
        skip_wait_worst_skips = result_skips;
      end
    end else begin
      result_wait = 0;
    end
  end

  task automatic test_pk_stall();
    power_up(0);
    toggling = 1;
    policies(10, 20, 20, 60, 0, 10, 0, 0);
    start_segment(0);
    fork
      while (toggling) begin
        combiner.ready_mode = 1;
        repeat (300) @(posedge clk);
        combiner.ready_mode = 2;
        repeat (300) @(posedge clk);
        combiner.ready_mode = 0;
        repeat (200) @(posedge clk);
      end
    join_none
    wait_segment(0, 400000);
    toggling = 0;
    combiner.ready_mode = 0;
    finish_segment(0);
    $display("longest result wait %0d clocks", combiner.cr_wait_max);
    if (combiner.cr_wait_max > 40) error($sformatf("a result waited %0d clocks for cr_ready", combiner.cr_wait_max));

    // commits wait for a bank that immediate writers keep busy
    policies(0, 0, 30, 30, 0, 0, 0, 0);
    combiner.cr_wait_max = 0;
    start_segment(1);
    finish_segment(1);
    $display("longest result wait on a busy bank %0d clocks", combiner.cr_wait_max);
    if (combiner.cr_wait_max > 40) error($sformatf("a result waited %0d clocks for a busy bank", combiner.cr_wait_max));

    // tiles closed by an empty quad, pk_ready low whenever results are due
    policies(0, 0, 5, 30, 0, 0, 0, 0);
    combiner.ready_mode = 1;
    combiner.cr_wait_max = 0;
    start_segment(2);
    finish_segment(2);
    combiner.ready_mode = 0;
    $display("longest result wait with pass/kill held %0d clocks", combiner.cr_wait_max);
    if (combiner.cr_wait_max > 40) error($sformatf("a result waited %0d clocks with pass/kill held", combiner.cr_wait_max));

    // results on consecutive clocks while their commits wait behind reads
    policies(0, 0, 1, 2, 0, 0, 0, 0);
    combiner.cr_wait_max = 0;
    skip_wait_clear();
    start_segment(3);
    finish_segment(3);
    $display("longest result wait behind a read stream %0d clocks, skipping %0d entries", skip_wait_longest,
             skip_wait_longest_skips);
    if (skip_wait_worst > skip_wait_worst_skips + INSTALL_CLOCKS)
      error($sformatf("a result waited %0d clocks behind reads, skipping %0d entries", skip_wait_worst,
                      skip_wait_worst_skips));
    if (combiner.cr_wait_max > 40) error($sformatf("a result waited %0d clocks behind reads", combiner.cr_wait_max));

    // pk_ready high one clock in four
    policies(0, 0, 5, 40, 0, 0, 0, 0);
    combiner.ready_mode = 3;
    start_segment(4);
    finish_segment(4);
    combiner.ready_mode = 0;
  endtask

  task automatic test_queue_full();
    int trip = 3 * ENTRIES + 16;
    power_up(0);
    policies(0, 0, trip, trip, 0, 0, 0, 0);
    start_segment(0);
    finish_segment(0);
    $display("most entries pending %0d, input stall clocks %0d", combiner.outstanding_max, raster.stalls);
    if (combiner.outstanding_max != ENTRIES)
      error($sformatf("queue filled to %0d entries, not %0d", combiner.outstanding_max, ENTRIES));
    if (raster.stalls == 0) error("the input never stalled on a full queue");

    // the last quads of a tile land behind a full queue while its store waits, and the
    // first result is held back until every entry is pending
    begin
      int first_result;
      int first = word(1, 0);
      combiner.first_result_armed = 1;
      start_segment(1);
      finish_segment(1);
      first_result = combiner.first_result_cycle;
      for (int index = first + ENTRIES; index < first + ENTRIES + 4; index++) begin
        if (combiner.pk_cycle[index] <= first_result)
          error($sformatf("quad %0d was answered at clock %0d, before any entry was free (clock %0d)", index,
                          combiner.pk_cycle[index], first_result));
      end
      $display("quads %0d to %0d answered at clocks %0d to %0d, first result at clock %0d with %0d entries pending",
               ENTRIES, ENTRIES + 3, combiner.pk_cycle[first + ENTRIES], combiner.pk_cycle[first + ENTRIES + 3],
               first_result, combiner.first_result_pending);
      if (combiner.first_result_pending != ENTRIES)
        error($sformatf("the first result came with %0d entries pending, not all %0d", combiner.first_result_pending,
                        ENTRIES));
    end
  endtask

  task automatic test_result_errors();
    int start;
    power_up(0);
    policies(20, 20, 10, 60, 10, 10, 10, 0);
    start_segment(0);
    finish_segment(0);
    command_order(word(0, 6));

    segment_write(1);
    start_segment(1);
    finish_segment(1);

    policies(0, 0, 150, 200, 0, 0, 0, 0);
    start_segment(2);
    start = cycle;
    while (combiner.queued < 8 || raster.sent - word(2, 0) < 60) begin
      @(posedge clk);
      if (cycle - start > 20000) fatal("no results outstanding before the reset");
    end
    combiner.keep_stale = 1;
    assert_core_reset();
    raster.enable = 0;
    tile.enable = 0;
    repeat (30) @(posedge clk);
    combiner.stale_release = word(3, 34);
    release_core_reset(0);
    start = cycle;
    while (combiner.stale_sent < word(3, 34)) begin
      @(posedge clk);
      if (cycle - start > 5000) fatal("results after the core reset not taken");
    end
    combiner.keep_stale = 0;
    policies(20, 20, 10, 60, 10, 10, 10, 0);
    start_segment(3);
    finish_segment(3);

    // at 256 entries, a full queue of lost results skipped by the last one
    if (ENTRIES > 128) begin
      policies(0, 0, 40, 40, 0, 0, 0, 0);
      combiner.first_result_armed = 1;
      start_segment(4);
      finish_segment(4);
      $display("skip result taken at clock %0d with %0d entries pending", combiner.first_result_cycle,
               combiner.first_result_pending);
      if (combiner.first_result_pending != ENTRIES)
        error($sformatf("the skip result came with %0d entries pending, not all %0d", combiner.first_result_pending,
                        ENTRIES));
    end
  endtask

  // A SNAPSHOT and an ERROR_CLEAR that wait together behind another command
  // cross in the order written, so the snapshot still shows the errors. A
  // second SNAPSHOT merges with the waiting one and keeps its place.
  task automatic command_order(logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] data [4] = '{32'h1, 32'h1, {29'd0, expected[2:0]}, 32'h1};
    logic [7:0]  address [4] = '{SNAPSHOT_ADDRESS, SNAPSHOT_ADDRESS, ERROR_CLEAR_ADDRESS, SNAPSHOT_ADDRESS};
    if (expected[2:0] == 0) error("no sticky error set before the command order check");
    @(posedge rg_clk);
    for (int k = 0; k < 4; k++) begin
      #1;
      rg_in_valid = 1;
      rg_in_write = 1;
      rg_in_ack = 0;
      rg_in_node = 0;
      rg_in_addr = address[k];
      rg_in_data = data[k];
      @(posedge rg_clk);
    end
    #1;
    rg_in_valid = 0;
    wait_status_clear(2);
    ring_read(STATUS_ADDRESS, status);
    if (status[10:8] !== expected[2:0])
      error($sformatf("snapshot written before ERROR_CLEAR shows errors %b, expected %b", status[10:8], expected[2:0]));
    ring_write(SNAPSHOT_ADDRESS, 32'h1);
    wait_status_clear(2);
    ring_read(STATUS_ADDRESS, status);
    if (status[10:8] !== 3'b000) error($sformatf("errors %b after ERROR_CLEAR", status[10:8]));
  endtask

  task automatic test_tiles();
    power_up(0);
    policies(10, 10, 100, 127, 0, 20, 20, 0);
    start_segment(0);
    finish_segment(0);
    if (!tile.overlap_seen) error("no load beat was taken while a store ran");

    assert_core_reset();
    repeat (20) @(posedge clk);
    set_ranges(1);
    release_core_reset();
    finish_segment(1);

    // a round trip longer than a store makes each store wait for its last commit
    policies(5, 5, 300, 400, 0, 5, 5, 0);
    start_segment(2);
    finish_segment(2);
    if (!tile.prepare_overlap_seen) error("no prepare was taken while a store ran");

    // late last commits on quad 0, then behind reads of its bank
    policies(0, 0, 30, 60, 0, 0, 0, 0);
    start_segment(3);
    finish_segment(3);
    policies(0, 0, 1, 8, 0, 0, 0, 0);
    start_segment(4);
    finish_segment(4);

    // a slow store with the next tile finished early
    policies(0, 0, 10, 20, 0, 85, 0, 0);
    start_segment(5);
    finish_segment(5);
    $display("releases taken before the previous store had sent its last beat: %0d", tile.early_releases);

    held_prepare(6);
    assert_core_reset();
    raster.enable = 0;
    tile.enable = 0;
    repeat (20) @(posedge clk);
    set_ranges(7);
    release_core_reset();
    finish_segment(7);
  endtask

  // The engine sends a third prepare before the first release, which is held for good
  task automatic held_prepare(int segment);
    int start = cycle;
    int taken = tile.accepted;
    policies(0, 0, 10, 20, 0, 0, 0, 0);
    start_segment(segment);
    while (!(raster.next >= raster.limit && !qi_valid && combiner.next >= combiner.limit && combiner.queued == 0
             && !cr_valid && tile.next >= tile.limit)) begin
      @(posedge clk);
      if (cycle - start > 20000) fatal("tiles before the held prepare did not complete");
    end
    repeat (100) @(posedge clk);
    for (int k = 0; k < 2000; k++) begin
      @(posedge clk);
      if (!tp_cmd_valid || tp_cmd_ready) begin
        error($sformatf("third prepare not held: tp_cmd_valid %b tp_cmd_ready %b", tp_cmd_valid, tp_cmd_ready));
        break;
      end
    end
    if (tile.accepted - taken != 2) error($sformatf("%0d commands taken, expected the two prepares", tile.accepted - taken));
    $display("third prepare held for 2000 clocks with tp_cmd_ready low");
  endtask

  task automatic test_core_reset();
    int start;
    logic [31:0] status;
    power_up(0);
    policies(10, 20, 40, 80, 0, 20, 20, 0);
    start_segment(0);
    finish_segment(0);

    // reset during a store overlapped with a load, with results pending
    start_segment(1);
    start = cycle;
    while (!(tile.store_beat >= 40 && tile.load_beats > 0 && qi_valid && combiner.queued > 0)) begin
      @(posedge clk);
      if (cycle - start > 50000) fatal("store, load and quads never overlapped");
    end
    assert_core_reset(1);
    for (int poll = 0; poll < 20; poll++) begin
      ring_read(STATUS_ADDRESS, status);
      if (status[0]) break;
    end
    if (!status[0]) error("STATUS does not show the core in reset");
    ring_expect(ID_ADDRESS, ID_VALUE);
    for (int n = 0; n < 8; n++) ring_expect(COUNTER_ADDRESS + 8'(n), 32'h0);
    segment_write(2);
    set_ranges(2);
    tile.eager_loads = 1;
    fork
      release_core_reset();
      ring_after_core_reset();
    join
    ring_read(STATUS_ADDRESS, status);
    if (status[10:8] != 0) error("error bits not cleared by the core reset");
    ring_expect(COUNTER_ADDRESS, 32'h0);
    finish_segment(2);
    tile.eager_loads = 0;
    ring_write(ERROR_CLEAR_ADDRESS, 32'h4);
    ring_write(SNAPSHOT_ADDRESS, 32'h1);
    wait_status_clear(2);
    ring_read(STATUS_ADDRESS, status);
    if (status[10:8] != 0) error($sformatf("error bits %b after ERROR_CLEAR", status[10:8]));

    // reset again while the registers are resent
    set_ranges(3);
    assert_core_reset();
    repeat (10) @(posedge clk);
    release_core_reset(60);
    set_ranges(3);
    assert_core_reset();
    repeat (10) @(posedge clk);
    release_core_reset();
    finish_segment(3);
    resend_under_writes();
  endtask

  // ================================================================ resend under ring writes

  localparam int RESEND_SPACINGS = 12;
  localparam int RESEND_WRITE_PERIODS = 400;
  localparam int RESEND_BOUND_PERIODS = 150;
  localparam int RESEND_WAIT_PERIODS = 800;
  localparam logic [7:0] STATE_STENCIL_7_ADDRESS = 8'h1F;

  // Ring writes every spacing rg_clk periods from the release of a core reset,
  // to CONTROL alone or to CONTROL and STATE_STENCIL[7] in turn, with the
  // values that they hold. A quad and a clear wait on their ports from the
  // release, and both must be taken within the bound.
  task automatic resend_trial(bit two_registers, int spacing, output real periods);
    realtime released;
    realtime taken;
    bit quad_taken = 0;
    bit command_taken = 0;
    int packets = 0;
    int unanswered = 0;
    assert_core_reset();
    repeat (20) @(posedge clk);
    set_ranges(1);
    #(period_ns * 0.3);
    rst_n = 1;
    released = $realtime;
    fork
      for (int period = 0; period <= RESEND_WRITE_PERIODS; period++) begin
        @(posedge rg_clk);
        #1;
        if (rg_in_valid && !(rg_out_valid && rg_out_ack && rg_out_write && rg_out_addr == rg_in_addr))
          unanswered++;
        rg_in_valid = period < RESEND_WRITE_PERIODS && period % spacing == 0;
        rg_in_write = 1;
        rg_in_ack = 0;
        rg_in_node = 0;
        rg_in_addr = two_registers && packets % 2 == 1 ? STATE_STENCIL_7_ADDRESS : CONTROL_ADDRESS;
        rg_in_data = two_registers && packets % 2 == 1 ? 32'h0000FFFF : 32'h00000001;
        if (rg_in_valid) packets++;
      end
      while (!(quad_taken && command_taken) && $realtime - released < RESEND_WAIT_PERIODS * ring_period_ns) begin
        @(posedge clk);
        quad_taken |= qi_valid && qi_ready;
        command_taken |= tp_cmd_valid && tp_cmd_ready;
        taken = $realtime;
      end
    join
    periods = (taken - released) / ring_period_ns;
    if (!(quad_taken && command_taken))
      fatal($sformatf("quad taken %b and clear taken %b %0d rg_clk periods after the core reset", quad_taken,
                      command_taken, RESEND_WAIT_PERIODS));
    if (unanswered != 0)
      error($sformatf("%0d of %0d ring writes after the core reset were not answered", unanswered, packets));
    finish_segment(1);
  endtask

  task automatic resend_under_writes();
    real periods;
    real longest = 0;
    next_cases("resend");
    policies(0, 0, 20, 20, 0, 0, 0, 0);
    start_segment(0);
    finish_segment(0);
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int spacing = 1; spacing <= RESEND_SPACINGS; spacing++) begin
        string writes = pattern == 1 ? "CONTROL and STATE_STENCIL[7] in turn" : "CONTROL";
        resend_trial(pattern == 1, spacing, periods);
        $display("resend with writes to %s every %0d rg_clk periods: quad and clear taken %0.1f periods after the release",
                 writes, spacing, periods);
        if (periods > RESEND_BOUND_PERIODS)
          error($sformatf("resend with writes to %s every %0d rg_clk periods took %0.1f periods, over %0d", writes,
                          spacing, periods, RESEND_BOUND_PERIODS));
        if (periods > longest) longest = periods;
      end
    end
    $display("longest resend under ring writes %0.1f rg_clk periods", longest);
  endtask

  // A ring read in the first ring clock after the core reset ends
  task automatic ring_after_core_reset();
    wait (rst_n);
    ring_expect(ID_ADDRESS, ID_VALUE);
  endtask

  // Transfers on the core ports, to show that they carry on through a ring reset
  function automatic int core_transfers();
    return raster.sent + combiner.received + combiner.results_sent + tile.accepted + tile.load_beats + tile.store_beats;
  endfunction

  task automatic ring_protocol_checks();
    bit valid, write, ack;
    logic [3:0] node;
    logic [7:0] address;
    logic [31:0] data;

    ring_expect(ID_ADDRESS, ID_VALUE);
    check_registers_default();
    for (int n = 0; n < 8; n++) ring_expect(COUNTER_ADDRESS + 8'(n), 32'h0);
    ring_expect(8'h06, 32'h0);
    ring_expect(8'h0F, 32'h0);
    ring_expect(8'h28, 32'h0);
    ring_expect(8'h80, 32'h0);
    ring_expect(8'hFF, 32'h0);
    ring_write(ID_ADDRESS, 32'h12345678);
    ring_expect(ID_ADDRESS, ID_VALUE);
    ring_expect(SNAPSHOT_ADDRESS, 32'h0);
    ring_expect(ERROR_CLEAR_ADDRESS, 32'h0);

    // undefined bits read 0
    ring_write(CONTROL_ADDRESS, 32'hFFFFFFFF);
    ring_expect(CONTROL_ADDRESS, 32'h00000001);
    ring_write(8'h13, 32'hFFFFFFFF);
    ring_expect(8'h13, 32'h0001FFFF);
    ring_write(8'h1E, 32'hFFFFFFFF);
    ring_expect(8'h1E, 32'h0000FFFF);

    // a read in the packet right after a write sees the written value
    @(posedge rg_clk);
    #1;
    rg_in_valid = 1;
    rg_in_write = 1;
    rg_in_ack = 0;
    rg_in_node = 0;
    rg_in_addr = CLEAR_VALUE_ADDRESS;
    rg_in_data = 32'hA5C3E1F0;
    @(posedge rg_clk);
    #1;
    rg_in_write = 0;
    rg_in_data = 32'h0;
    if (!rg_out_valid || !rg_out_ack || !rg_out_write) error("write of a back-to-back pair not answered");
    @(posedge rg_clk);
    #1;
    rg_in_valid = 0;
    if (!rg_out_valid || !rg_out_ack || rg_out_write || rg_out_data != 32'hA5C3E1F0)
      error($sformatf("read right after a write returned valid %b ack %b data %08h", rg_out_valid, rg_out_ack,
                      rg_out_data));
    ring_write(CLEAR_VALUE_ADDRESS, 32'h00FFFFFF);

    // packets for other nodes pass with the count decremented
    ring_packet(1, 4'd3, 0, CLEAR_VALUE_ADDRESS, 32'h11223344, valid, write, ack, node, address, data);
    if (!valid || !write || ack || node != 4'd2 || address != CLEAR_VALUE_ADDRESS || data != 32'h11223344)
      error($sformatf("packet for node 3 returned valid %b write %b ack %b node %0d address %02h data %08h",
                      valid, write, ack, node, address, data));

    // answered packets pass unchanged
    ring_packet(1, 4'd0, 1, CLEAR_VALUE_ADDRESS, 32'h55667788, valid, write, ack, node, address, data);
    if (!valid || !write || !ack || node != 4'd0 || address != CLEAR_VALUE_ADDRESS || data != 32'h55667788)
      error($sformatf("answered packet returned valid %b write %b ack %b node %0d address %02h data %08h",
                      valid, write, ack, node, address, data));
    ring_expect(CLEAR_VALUE_ADDRESS, 32'h00FFFFFF);

    // an idle cycle stays idle
    @(posedge rg_clk);
    #1;
    if (rg_out_valid) error("rg_out_valid high after an idle input");
  endtask

  // Ring reset while a packet is in the node and another one enters
  task automatic ring_reset_in_traffic();
    int transfers;
    @(posedge rg_clk);
    #1;
    rg_in_valid = 1;
    rg_in_write = 0;
    rg_in_ack = 0;
    rg_in_node = 0;
    rg_in_addr = ID_ADDRESS;
    @(posedge rg_clk);
    #1;
    rg_in_addr = CONTROL_ADDRESS;
    #(ring_period_ns * 0.3);
    if (!rg_out_valid) error("no ring packet in flight at the ring reset");
    transfers = core_transfers();
    rg_rst_n = 0;
    #(period_ns * 0.05);
    if (rg_out_valid) error("rg_out_valid did not fall with rg_rst_n");
    @(posedge rg_clk);
    #1;
    rg_in_valid = 0;
    repeat (3) @(posedge rg_clk);
    #(ring_period_ns * 0.3);
    if (core_transfers() == transfers) error("the core ports took no transfer during the ring reset");
    transfers = core_transfers();
    rg_rst_n = 1;

    // packets in the first two cycles after the release are lost, one at the fourth edge is answered
    rg_in_valid = 1;
    rg_in_addr = ID_ADDRESS;
    @(posedge rg_clk);
    #1;
    if (rg_out_valid) error("packet taken at the first edge after the ring reset");
    rg_in_addr = CONTROL_ADDRESS;
    @(posedge rg_clk);
    #1;
    if (rg_out_valid) error("packet taken at the second edge after the ring reset");
    rg_in_valid = 0;
    @(posedge rg_clk);
    #1;
    rg_in_valid = 1;
    rg_in_addr = ID_ADDRESS;
    @(posedge rg_clk);
    #1;
    rg_in_valid = 0;
    if (!rg_out_valid || !rg_out_ack || rg_out_addr != ID_ADDRESS || rg_out_data != ID_VALUE || rg_out_node != 0)
      error($sformatf("packet at the fourth edge after the ring reset returned valid %b ack %b address %02h data %08h",
                      rg_out_valid, rg_out_ack, rg_out_addr, rg_out_data));

    // quads may wait a round trip on a hazard, so the core gets 100 clocks to show a transfer
    for (int k = 0; k < 100 && core_transfers() == transfers; k++) @(posedge clk);
    if (core_transfers() == transfers) error("the core ports took no transfer after the ring reset");
  endtask

  task automatic test_ring();
    int start;
    logic [31:0] status;

    power_up(1);
    wait_qi_ready();
    ring_protocol_checks();
    policies(20, 20, 20, 60, 10, 10, 10, 0);
    start_segment(0);
    finish_segment(0, 1);

    // counters disabled
    start_segment(1);
    finish_segment(1);

    // ring reset alone in mid-traffic: the core keeps its copies
    start_segment(2);
    repeat (300) @(posedge clk);
    if (!qi_valid && raster.next >= raster.limit) error("quads finished before the ring reset");
    ring_expect(COUNTER_ADDRESS, word(1, 8));
    ring_reset_in_traffic();
    check_registers_default();
    ring_read(STATUS_ADDRESS, status);
    if (status[1]) error("update pending after a ring reset");
    finish_segment(2);

    // ring reset while the core waits for its registers
    program_config(3);
    assert_core_reset();
    repeat (10) @(posedge clk);
    set_ranges(3);
    release_core_reset(0);
    repeat (5) @(posedge rg_clk);
    if (qi_ready) error("registers resent before the ring reset could interrupt them");
    assert_ring_reset();
    repeat (3) @(posedge rg_clk);
    release_ring_reset();
    wait_qi_ready();
    finish_segment(3);
    check_registers_default();
  endtask

  // ================================================================ main

  initial begin
    int limit_us = 400;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $readmemh({CASES, test, "_segments.hex"}, segments);
    $display("test %s seed %0d clock %0.3f ns", test, seed, period_ns);
    fork
      begin
        #(limit_us * 1000.0);
        fatal($sformatf("watchdog: test did not end within %0d us", limit_us));
      end
    join_none
    case (test)
      "workload":      test_workload();
      "latency":       test_latency();
      "random":        test_random();
      "split_kills":   test_split_kills();
      "round_trip":    test_round_trip();
      "overdraw":      test_overdraw();
      "pk_stall":      test_pk_stall();
      "queue_full":    test_queue_full();
      "no_candidate":  test_no_candidate();
      "result_errors": test_result_errors();
      "tiles":         test_tiles();
      "core_reset":    test_core_reset();
      "ring":          test_ring();
      default:         error({"unknown test ", test});
    endcase
    repeat (20) @(posedge clk);
    if (raster.sent == 0) error("no quad was sent");
    finish_bench();
  end

endmodule
