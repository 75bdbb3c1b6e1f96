// ----------------------------------------------------------------------
// gate_duty.sv
// Macro accesses and planned clock-gate enables per clock
// ----------------------------------------------------------------------

module gate_duty
  import dwu_pkg::*;
(
  input logic                  clk,

  // Macro inputs
  input logic [7:0]            store_ce,
  input logic [7:0]            queue_write_enable,
  input logic [7:0]            queue_read_enable,

  // Store requests
  input logic                  tile_read,
  input logic                  tile_read_buffer,
  input logic                  tile_read_bank,
  input logic                  tile_write,
  input logic                  tile_write_buffer,
  input logic                  tile_write_bank,
  input logic                  hr_valid,
  input quad_t                 hr_quad,
  input logic                  test_write,
  input logic                  test_buffer,
  input logic [7:0]            test_addr,
  input logic                  commit_request,
  input logic                  commit_buffer,
  input logic [7:0]            commit_addr,

  // Queue state
  input logic                  install,
  input logic [ENTRY_BITS-1:0] install_entry,
  input logic [ENTRY_BITS-1:0] head,
  input logic [ENTRY_BITS-1:0] head_next,
  input logic                  head_installed,
  input logic                  next_installed,
  input logic                  loaded,
  input logic                  main_valid,
  input logic                  cr_valid,
  input logic                  ready_q
);

  int    file;
  string path;
  int    clock = 0;
  int    violations = 0;

  logic [3:0] store_access;
  logic [3:0] store_enable;
  logic [1:0] queue_write_access;
  logic [1:0] queue_write_gate;
  logic [1:0] queue_read_access;
  logic [1:0] queue_read_gate;
  logic [1:0] queue_read_alternative;
  logic       head_crossing;

  // ================================================================ accesses

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      store_access[bank] = store_ce[2*bank] | store_ce[2*bank+1];
    end
    for (int bank = 0; bank < 2; bank++) begin
      queue_write_access[bank] = |queue_write_enable[4*bank +: 4];
      queue_read_access[bank]  = |queue_read_enable[4*bank +: 4];
    end
  end

  // ================================================================ planned enables

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      store_enable[bank] = (tile_read & ({tile_read_buffer, tile_read_bank} == 2'(bank)))
                         | (tile_write & ({tile_write_buffer, tile_write_bank} == 2'(bank)))
                         | (hr_valid & (|hr_quad.words) & ({hr_quad.buffer, bank_of(hr_quad.addr)} == 2'(bank)))
                         | (test_write & ({test_buffer, bank_of(test_addr)} == 2'(bank)))
                         | (commit_request & ({commit_buffer, bank_of(commit_addr)} == 2'(bank)));
    end
    for (int bank = 0; bank < 2; bank++) begin
      queue_write_gate[bank]       = install & (install_entry[ENTRY_BITS-1] == 1'(bank));
      queue_read_gate[bank]        = (head_installed & ~loaded & (head[ENTRY_BITS-1] == 1'(bank)))
                                   | (next_installed & (loaded | main_valid) & (head_next[ENTRY_BITS-1] == 1'(bank)));
      queue_read_alternative[bank] = (head_installed & ~loaded & (head[ENTRY_BITS-1] == 1'(bank)))
                                   | (next_installed & (main_valid | (cr_valid & ready_q & loaded))
                                      & (head_next[ENTRY_BITS-1] == 1'(bank)));
    end
    head_crossing = next_installed & (head[ENTRY_BITS-2:0] == '1);
  end

  // ================================================================ header

  initial begin
    if (!$value$plusargs("gate_duty=%s", path)) $fatal(1, "gate_duty: no +gate_duty=FILE");
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "gate_duty: cannot write %s", path);
    $fdisplay(file, "clock time_ns store_access store_enable queue_write_access queue_write_enable ",
              "queue_read_access queue_read_enable queue_read_alternative head_crossing");
  end

  // ================================================================ one line per edge

  // The values are those just before the edge, as the macros take them,
  // because every register and bench driver updates in the NBA region.
  // Bank 0 is the rightmost bit of each field.
  always @(posedge clk) begin
    clock++;
    $fdisplay(file, "%0d %0.3f %b %b %b %b %b %b %b %b", clock, $realtime,
              store_access, store_enable, queue_write_access, queue_write_gate,
              queue_read_access, queue_read_gate, queue_read_alternative, head_crossing);
    check("store", store_access, store_enable);
    check("queue write", 4'(queue_write_access), 4'(queue_write_gate));
    check("queue read", 4'(queue_read_access), 4'(queue_read_gate));
    check("queue read alternative", 4'(queue_read_access), 4'(queue_read_alternative));
  end

  // ================================================================ violations

  function automatic void check(string gate, logic [3:0] access, logic [3:0] enable);
    logic [3:0] closed = access & ~enable;
    for (int bank = 0; bank < 4; bank++) begin
      if (closed[bank] === 1'b1) begin
        violations++;
        $display("gate_duty: VIOLATION at clock %0d (%0.3f ns): %s bank %0d accessed with its enable low, %s",
                 clock, $realtime, gate, bank, signals());
      end
    end
  endfunction

  function automatic string signals();
    return {$sformatf("tile_read %b/%b%b tile_write %b/%b%b ", tile_read, tile_read_buffer, tile_read_bank,
                      tile_write, tile_write_buffer, tile_write_bank),
            $sformatf("hr %b words %b buffer %b addr %h ", hr_valid, hr_quad.words, hr_quad.buffer, hr_quad.addr),
            $sformatf("test_write %b/%b %h commit_request %b/%b %h ", test_write, test_buffer, test_addr,
                      commit_request, commit_buffer, commit_addr),
            $sformatf("install %b %h head %h next %h installed %b%b ", install, install_entry, head, head_next,
                      head_installed, next_installed),
            $sformatf("loaded %b main_valid %b cr_valid %b ready_q %b", loaded, main_valid, cr_valid, ready_q)};
  endfunction

  final begin
    $display("gate_duty: %0d clocks, %0d violations", clock, violations);
    $fclose(file);
  end

endmodule

bind dwu gate_duty u_gate_duty (
  .clk                (clk),
  .store_ce           ({u_store.g_macro[7].ce, u_store.g_macro[6].ce, u_store.g_macro[5].ce, u_store.g_macro[4].ce,
                        u_store.g_macro[3].ce, u_store.g_macro[2].ce, u_store.g_macro[1].ce, u_store.g_macro[0].ce}),
  .queue_write_enable ({u_defer_queue.g_macro[7].u_sram.write_enable, u_defer_queue.g_macro[6].u_sram.write_enable,
                        u_defer_queue.g_macro[5].u_sram.write_enable, u_defer_queue.g_macro[4].u_sram.write_enable,
                        u_defer_queue.g_macro[3].u_sram.write_enable, u_defer_queue.g_macro[2].u_sram.write_enable,
                        u_defer_queue.g_macro[1].u_sram.write_enable, u_defer_queue.g_macro[0].u_sram.write_enable}),
  .queue_read_enable  ({u_defer_queue.g_macro[7].u_sram.read_enable, u_defer_queue.g_macro[6].u_sram.read_enable,
                        u_defer_queue.g_macro[5].u_sram.read_enable, u_defer_queue.g_macro[4].u_sram.read_enable,
                        u_defer_queue.g_macro[3].u_sram.read_enable, u_defer_queue.g_macro[2].u_sram.read_enable,
                        u_defer_queue.g_macro[1].u_sram.read_enable, u_defer_queue.g_macro[0].u_sram.read_enable}),
  .tile_read          (tile_read),
  .tile_read_buffer   (tile_read_buffer),
  .tile_read_bank     (tile_read_bank),
  .tile_write         (tile_write),
  .tile_write_buffer  (tile_write_buffer),
  .tile_write_bank    (tile_write_bank),
  .hr_valid           (u_hold_queue.hr_valid),
  .hr_quad            (hr_quad),
  .test_write         (test_write),
  .test_buffer        (test_buffer),
  .test_addr          (test_addr),
  .commit_request     (commit_request),
  .commit_buffer      (commit_buffer),
  .commit_addr        (commit_addr),
  .install            (install),
  .install_entry      (install_entry),
  .head               (head),
  .head_next          (head_next),
  .head_installed     (head_installed),
  .next_installed     (next_installed),
  .loaded             (u_commit.loaded),
  .main_valid         (u_commit.main_valid),
  .cr_valid           (u_commit.cr_valid),
  .ready_q            (u_commit.ready_q)
);
