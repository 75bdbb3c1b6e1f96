// ----------------------------------------------------------------------
// dwu.sv
// Early depth test and deferred depth write unit
// ----------------------------------------------------------------------
module dwu
  import dwu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rg_clk,
  input  logic                  rg_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [11:0]           scan_in,
  output logic [11:0]           scan_out,

  input  logic                  qi_valid,
  output logic                  qi_ready,
  input  logic [7:0]            qi_addr,
  input  logic [95:0]           qi_depth,
  input  logic [3:0]            qi_cov,
  input  logic [7:0]            qi_sref,
  input  logic [2:0]            qi_state,
  input  logic                  qi_last,

  output logic                  pk_valid,
  input  logic                  pk_ready,
  output logic [3:0]            pk_pass,
  output logic [3:0]            pk_cand,
  output logic                  pk_tentative,
  output logic [ENTRY_BITS-1:0] pk_entry,

  input  logic                  cr_valid,
  output logic                  cr_ready,
  input  logic [ENTRY_BITS-1:0] cr_entry,
  input  logic [3:0]            cr_kill,

  input  logic                  tp_cmd_valid,
  output logic                  tp_cmd_ready,
  input  logic [1:0]            tp_cmd_op,
  input  logic                  tp_ld_valid,
  output logic                  tp_ld_ready,
  input  logic [127:0]          tp_ld_data,
  output logic                  tp_st_valid,
  input  logic                  tp_st_ready,
  output logic [127:0]          tp_st_data,

  input  logic                  rg_in_valid,
  input  logic                  rg_in_write,
  input  logic                  rg_in_ack,
  input  logic [3:0]            rg_in_node,
  input  logic [7:0]            rg_in_addr,
  input  logic [31:0]           rg_in_data,
  output logic                  rg_out_valid,
  output logic                  rg_out_write,
  output logic                  rg_out_ack,
  output logic [3:0]            rg_out_node,
  output logic [7:0]            rg_out_addr,
  output logic [31:0]           rg_out_data
);

  // ====================================================================
  // Resets
  // ====================================================================
  logic core_rst_n;
  logic ring_rst_n;

  dwu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dwu_reset_sync u_ring_reset (
    .clk       (rg_clk),
    .rst_n_in  (rg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 12'd0;

  // ====================================================================
  // Configuration and ring
  // ====================================================================
  logic         update_req_toggle;
  logic         update_valid;
  logic [4:0]   update_index;
  logic [31:0]  update_data;
  logic         command_req_toggle;
  logic [1:0]   command_code;
  logic [2:0]   command_data;
  logic         update_ack_toggle;
  logic         command_ack_toggle;
  logic         config_needed;
  logic         core_in_reset;
  logic         config_ready;
  logic [135:0] state_depth_table;
  logic [127:0] state_stencil_table;
  logic [31:0]  clear_value;
  logic         counters_enable;
  logic         snapshot_pulse;
  logic [2:0]   error_clear;
  logic [255:0] snapshot_counters;
  logic [2:0]   snapshot_errors;
  logic         ring_out_valid;

  dwu_ring u_ring (
    .rg_clk             (rg_clk),
    .rst_n              (ring_rst_n),
    .rg_in_valid        (rg_in_valid),
    .rg_in_write        (rg_in_write),
    .rg_in_ack          (rg_in_ack),
    .rg_in_node         (rg_in_node),
    .rg_in_addr         (rg_in_addr),
    .rg_in_data         (rg_in_data),
    .rg_out_valid       (ring_out_valid),
    .rg_out_write       (rg_out_write),
    .rg_out_ack         (rg_out_ack),
    .rg_out_node        (rg_out_node),
    .rg_out_addr        (rg_out_addr),
    .rg_out_data        (rg_out_data),
    .update_req_toggle  (update_req_toggle),
    .update_valid       (update_valid),
    .update_index       (update_index),
    .update_data        (update_data),
    .command_req_toggle (command_req_toggle),
    .command_code       (command_code),
    .command_data       (command_data),
    .update_ack_toggle  (update_ack_toggle),
    .command_ack_toggle (command_ack_toggle),
    .config_needed      (config_needed),
    .core_in_reset      (core_in_reset),
    .snapshot_counters  (snapshot_counters),
    .snapshot_errors    (snapshot_errors)
  );

  dwu_config u_config (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .update_req_toggle   (update_req_toggle),
    .update_valid        (update_valid),
    .update_index        (update_index),
    .update_data         (update_data),
    .command_req_toggle  (command_req_toggle),
    .command_code        (command_code),
    .command_data        (command_data),
    .update_ack_toggle   (update_ack_toggle),
    .command_ack_toggle  (command_ack_toggle),
    .config_needed       (config_needed),
    .core_in_reset       (core_in_reset),
    .config_ready        (config_ready),
    .state_depth_table   (state_depth_table),
    .state_stencil_table (state_stencil_table),
    .clear_value         (clear_value),
    .counters_enable     (counters_enable),
    .snapshot_pulse      (snapshot_pulse),
    .error_clear         (error_clear)
  );

  // ====================================================================
  // Input and hold queue
  // ====================================================================
  logic                  input_ready;
  logic                  quad_valid;
  logic                  quad_ready;
  quad_t                 quad;
  logic                  quad_accepted;
  logic                  input_stalled;
  key_t [KEY_COPIES-1:0] hz_keys;
  logic                  hr_load;
  logic                  hr_hit;
  logic                  hr_valid;
  quad_t                 hr_quad;
  logic                  pipe_room;
  logic                  read_conflict;
  logic                  issue;
  logic                  replay;
  logic [1:0]            buffer_ready;

  dwu_input u_input (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .config_ready        (config_ready),
    .state_depth_table   (state_depth_table),
    .state_stencil_table (state_stencil_table),
    .qi_valid            (qi_valid),
    .qi_ready            (input_ready),
    .qi_addr             (qi_addr),
    .qi_depth            (qi_depth),
    .qi_cov              (qi_cov),
    .qi_sref             (qi_sref),
    .qi_state            (qi_state),
    .qi_last             (qi_last),
    .quad_valid          (quad_valid),
    .quad_ready          (quad_ready),
    .quad                (quad),
    .quad_accepted       (quad_accepted),
    .input_stalled       (input_stalled)
  );

  dwu_hold_queue u_hold_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (quad_valid),
    .in_ready      (quad_ready),
    .in_quad       (quad),
    .hz_keys       (hz_keys),
    .hr_load       (hr_load),
    .hr_hit        (hr_hit | late_hit),
    .hr_valid      (hr_valid),
    .hr_quad       (hr_quad),
    .buffer_ready  (buffer_ready),
    .pipe_room     (pipe_room),
    .read_conflict (read_conflict),
    .issue         (issue),
    .replay        (replay)
  );

  // ====================================================================
  // Hazard
  // ====================================================================
  claim_t [WRITE_SLOTS+6:0] claims;
  claim_t                hr_claim;
  claim_t                read_claim;
  claim_t                rd_claim;
  claim_t [3:0]          landed_claims;
  claim_t [WRITE_SLOTS-1:0] write_claims;
  logic                  alloc_request;
  logic                  alloc_grant;
  logic                  install;
  logic [ENTRY_BITS-1:0] install_entry;
  logic                  install_buffer;
  logic [7:0]            install_addr;
  logic [3:0]            install_cand;
  logic [255:0]          install_data;
  logic                  release_head;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] head_next;
  logic [ENTRY_BITS:0]   count;
  logic                  head_buffer;
  logic [7:0]            head_addr;
  logic [3:0]            head_cand;
  logic                  head_installed;
  logic                  next_installed;
  logic [3:0]            next_due;
  logic [1:0]            landed_busy;
  logic [1:0]            write_busy;
  logic [1:0]            buffer_busy;
  logic                  install_awaits;
  logic                  head_awaits;
  logic                  head_resolved;
  logic                  place;
  logic [3:0]            place_kill;
  logic                  place_found;
  logic                  scan_resolved;
  logic                  alpha_grant;
  logic [3:0]            bank_waiting;
  logic                  hold_room;
  logic [2:0]            landed_waiting;
  logic                  late_hit;
  claim_t                hold_claim;
  logic                  head_hole;
  logic                  scan_found;
  logic [ENTRY_BITS-1:0] scan_entry;
  logic                  scan_buffer;
  logic [7:0]            scan_addr;
  logic [3:0]            scan_cand;
  logic                  scan_busy;
  logic [ENTRY_BITS-1:0] scan_busy_entry;
  logic                  scan_release;

  // ====================================================================
  // Write hold
  // ====================================================================
  // A quad that holds its write decides in RD, after the HR quad passed
  // its compare. While it is in TS, an HR quad on one of its words is sent
  // back to HZ, where the landed claim of the holding quad stops it. A
  // holding quad takes a position only when one is free after the quads
  // already waiting for one, so it never waits for a position.
  assign hold_room = (count + (ENTRY_BITS+1)'(landed_waiting)) < (ENTRY_BITS+1)'(ENTRIES);
  assign late_hit  = hold_claim.valid & (hold_claim.buffer == hr_quad.buffer) & (hold_claim.addr == hr_quad.addr)
                   & (|(hold_claim.words & hr_quad.words));

  assign hr_claim = '{valid: hr_valid & hr_quad.state.alpha, buffer: hr_quad.buffer, addr: hr_quad.addr, words: hr_quad.words};
  assign claims   = {write_claims, landed_claims, rd_claim, read_claim, hr_claim};

  dwu_hazard #(
    .CLAIMS (WRITE_SLOTS + 7)
  ) u_hazard (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .hz_keys        (hz_keys),
    .hr_load        (hr_load),
    .hr_hit         (hr_hit),
    .claims         (claims),
    .alloc_request  (alloc_request),
    .alloc_grant    (alloc_grant),
    .install        (install),
    .install_entry  (install_entry),
    .install_buffer (install_buffer),
    .install_addr   (install_addr),
    .install_cand   (install_cand),
    .install_awaits (install_awaits),
    .place          (place),
    .place_kill     (place_kill),
    .place_found    (place_found),
    .release_head   (release_head),
    .head           (head),
    .head_next      (head_next),
    .count          (count),
    .head_buffer    (head_buffer),
    .head_addr      (head_addr),
    .head_cand      (head_cand),
    .head_awaits    (head_awaits),
    .head_resolved  (head_resolved),
    .head_installed (head_installed),
    .next_installed (next_installed),
    .next_due       (next_due),
    .head_hole      (head_hole),
    .scan_busy       (scan_busy),
    .scan_busy_entry (scan_busy_entry),
    .scan_release    (scan_release),
    .scan_found      (scan_found),
    .scan_entry      (scan_entry),
    .scan_buffer     (scan_buffer),
    .scan_addr       (scan_addr),
    .scan_cand       (scan_cand),
    .scan_resolved   (scan_resolved),
    .other_busy     (landed_busy | write_busy),
    .buffer_busy    (buffer_busy)
  );

  // ====================================================================
  // Test pipeline
  // ====================================================================
  logic         read_valid;
  logic         rd_valid;
  logic [127:0] read_data;
  logic         result_valid;
  logic [3:0]   result_pass;
  logic [3:0]   result_cand;
  logic         result_tentative;
  logic         result_buffer;
  logic [7:0]   result_addr;
  logic [127:0] result_new;
  logic [127:0] result_old;
  logic         test_write;
  logic         test_buffer;
  logic [7:0]   test_addr;
  logic [1:0]   test_words;
  logic [127:0] test_data;
  logic         result_hold;
  logic         bank_left;
  logic [3:0]   result_written;
  logic         tile_closed;
  logic         tile_closed_buffer;
  logic [2:0]   occupancy;

  // A read issues only when the FIFO has room for every quad past its read.
  assign pipe_room = ({1'b0, occupancy} + {3'd0, read_valid} + {3'd0, rd_valid}) < 4'(PK_SLOTS);

  dwu_test_pipe u_test_pipe (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .issue              (issue),
    .hr_valid           (hr_valid),
    .hr_quad            (hr_quad),
    .bank_waiting       (bank_waiting),
    .hold_room          (hold_room),
    .read_data          (read_data),
    .read_valid         (read_valid),
    .rd_valid           (rd_valid),
    .read_claim         (read_claim),
    .rd_claim           (rd_claim),
    .result_valid       (result_valid),
    .result_pass        (result_pass),
    .result_cand        (result_cand),
    .result_tentative   (result_tentative),
    .result_buffer      (result_buffer),
    .result_addr        (result_addr),
    .result_new         (result_new),
    .result_old         (result_old),
    .result_hold        (result_hold),
    .bank_left          (bank_left),
    .result_written     (result_written),
    .write_valid        (test_write),
    .write_buffer       (test_buffer),
    .write_addr         (test_addr),
    .write_words        (test_words),
    .write_data         (test_data),
    .hold_claim         (hold_claim),
    .tile_closed        (tile_closed),
    .tile_closed_buffer (tile_closed_buffer)
  );

  // ====================================================================
  // Pass/kill
  // ====================================================================
  logic       answer_valid;
  logic [2:0] pixels_passed;
  logic       tentative_sent;

  dwu_pass_kill u_pass_kill (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .result_valid     (result_valid),
    .result_pass      (result_pass),
    .result_cand      (result_cand),
    .result_tentative (result_tentative),
    .result_buffer    (result_buffer),
    .result_addr      (result_addr),
    .result_new       (result_new),
    .result_old       (result_old),
    .result_hold      (result_hold),
    .result_written   (result_written),
    .pk_valid         (answer_valid),
    .pk_ready         (pk_ready),
    .pk_pass          (pk_pass),
    .pk_cand          (pk_cand),
    .pk_tentative     (pk_tentative),
    .pk_entry         (pk_entry),
    .occupancy        (occupancy),
    .alloc_request    (alloc_request),
    .alloc_grant      (alloc_grant),
    .alpha_grant      (alpha_grant),
    .install          (install),
    .install_entry    (install_entry),
    .install_buffer   (install_buffer),
    .install_addr     (install_addr),
    .install_cand     (install_cand),
    .install_awaits   (install_awaits),
    .install_data     (install_data),
    .landed_claims    (landed_claims),
    .landed_busy      (landed_busy),
    .landed_waiting   (landed_waiting),
    .pixels_passed    (pixels_passed),
    .tentative_sent   (tentative_sent)
  );

  // ====================================================================
  // Deferred queue and commit
  // ====================================================================
  logic                  commit_ready;
  logic [QUEUE_BANKS-1:0] queue_read;
  logic [ENTRY_BITS-1:0] queue_read_addr;
  logic [255:0]          queue_read_data;
  logic                  commit_request;
  logic                  commit_buffer;
  logic [7:0]            commit_addr;
  logic [1:0]            commit_words;
  logic [127:0]          commit_data;
  logic                  commit_urgent;
  logic                  commit_grant;
  logic [1:0]            commit_errors;
  logic                  result_taken;
  logic [1:0]            words_written;

  dwu_defer_queue u_defer_queue (
    .clk          (clk),
    .write_enable (install),
    .write_entry  (install_entry),
    .write_data   (install_data),
    .read_enable  (queue_read),
    .read_entry   (queue_read_addr),
    .read_data    (queue_read_data)
  );

  dwu_commit u_commit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cr_valid        (cr_valid),
    .cr_ready        (commit_ready),
    .cr_entry        (cr_entry),
    .cr_kill         (cr_kill),
    .head            (head),
    .head_next       (head_next),
    .alpha_grant     (alpha_grant),
    .head_buffer     (head_buffer),
    .head_addr       (head_addr),
    .head_cand       (head_cand),
    .head_awaits     (head_awaits),
    .head_resolved   (head_resolved),
    .place           (place),
    .place_kill      (place_kill),
    .place_found     (place_found),
    .head_installed  (head_installed),
    .next_installed  (next_installed),
    .next_due        (next_due),
    .head_hole       (head_hole),
    .release_head    (release_head),
    .scan_found      (scan_found),
    .scan_entry      (scan_entry),
    .scan_buffer     (scan_buffer),
    .scan_addr       (scan_addr),
    .scan_cand       (scan_cand),
    .scan_resolved   (scan_resolved),
    .scan_busy       (scan_busy),
    .scan_busy_entry (scan_busy_entry),
    .scan_release    (scan_release),
    .queue_read      (queue_read),
    .queue_read_addr (queue_read_addr),
    .queue_read_data (queue_read_data),
    .hr_valid        (hr_valid),
    .hr_buffer       (hr_quad.buffer),
    .hr_addr         (hr_quad.addr),
    .next_valid      (rd_valid),
    .next_alpha      (bank_left),
    .next_buffer     (rd_claim.buffer),
    .next_addr       (rd_claim.addr),
    .write_request   (commit_request),
    .write_buffer    (commit_buffer),
    .write_addr      (commit_addr),
    .write_words     (commit_words),
    .write_data      (commit_data),
    .write_urgent    (commit_urgent),
    .write_grant     (commit_grant),
    .write_claims    (write_claims),
    .write_busy      (write_busy),
    .bank_waiting    (bank_waiting),
    .error_clear     (error_clear[1:0]),
    .errors          (commit_errors),
    .result_taken    (result_taken),
    .words_written   (words_written)
  );

  // ====================================================================
  // Store and tile port
  // ====================================================================
  logic [1:0]   tile_owns;
  logic         tile_read;
  logic         tile_read_buffer;
  logic         tile_read_bank;
  logic [6:0]   tile_read_addr;
  logic [127:0] tile_read_data;
  logic         tile_write;
  logic         tile_write_buffer;
  logic         tile_write_bank;
  logic [6:0]   tile_write_addr;
  logic [127:0] tile_write_data;
  logic         command_ready;
  logic         load_ready;
  logic         store_valid;
  logic         tile_command_done;
  logic         release_error;

  dwu_store u_store (
    .clk               (clk),
    .read_buffer       (hr_quad.buffer),
    .read_addr         (hr_quad.addr),
    .read_words        (hr_quad.words),
    .read_issue        (issue),
    .read_conflict     (read_conflict),
    .read_data         (read_data),
    .test_write        (test_write),
    .test_buffer       (test_buffer),
    .test_addr         (test_addr),
    .test_words        (test_words),
    .test_data         (test_data),
    .hold_write        (hold_claim.valid),
    .hold_buffer       (hold_claim.buffer),
    .hold_addr         (hold_claim.addr),
    .commit_request    (commit_request),
    .commit_buffer     (commit_buffer),
    .commit_addr       (commit_addr),
    .commit_words      (commit_words),
    .commit_data       (commit_data),
    .commit_urgent     (commit_urgent),
    .commit_grant      (commit_grant),
    .tile_owns         (tile_owns),
    .tile_read         (tile_read),
    .tile_read_buffer  (tile_read_buffer),
    .tile_read_bank    (tile_read_bank),
    .tile_read_addr    (tile_read_addr),
    .tile_read_data    (tile_read_data),
    .tile_write        (tile_write),
    .tile_write_buffer (tile_write_buffer),
    .tile_write_bank   (tile_write_bank),
    .tile_write_addr   (tile_write_addr),
    .tile_write_data   (tile_write_data)
  );

  dwu_tile_port u_tile_port (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .config_ready       (config_ready),
    .clear_value        (clear_value),
    .tp_cmd_valid       (tp_cmd_valid),
    .tp_cmd_ready       (command_ready),
    .tp_cmd_op          (tp_cmd_op),
    .tp_ld_valid        (tp_ld_valid),
    .tp_ld_ready        (load_ready),
    .tp_ld_data         (tp_ld_data),
    .tp_st_valid        (store_valid),
    .tp_st_ready        (tp_st_ready),
    .tp_st_data         (tp_st_data),
    .buffer_ready       (buffer_ready),
    .tile_owns          (tile_owns),
    .tile_closed        (tile_closed),
    .tile_closed_buffer (tile_closed_buffer),
    .buffer_busy        (buffer_busy),
    .tile_read          (tile_read),
    .tile_read_buffer   (tile_read_buffer),
    .tile_read_bank     (tile_read_bank),
    .tile_read_addr     (tile_read_addr),
    .tile_read_data     (tile_read_data),
    .tile_write         (tile_write),
    .tile_write_buffer  (tile_write_buffer),
    .tile_write_bank    (tile_write_bank),
    .tile_write_addr    (tile_write_addr),
    .tile_write_data    (tile_write_data),
    .command_done       (tile_command_done),
    .error_clear        (error_clear[2]),
    .release_error      (release_error)
  );

  // ====================================================================
  // Counters
  // ====================================================================
  dwu_counters u_counters (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enable            (counters_enable),
    .snapshot_pulse    (snapshot_pulse),
    .ev_quad_accepted  (quad_accepted),
    .ev_pixels_passed  (pixels_passed),
    .ev_tentative      (tentative_sent),
    .ev_replay         (replay),
    .ev_result         (result_taken),
    .ev_words          (words_written),
    .ev_tile_command   (tile_command_done),
    .ev_input_stalled  (input_stalled),
    .errors            ({release_error, commit_errors}),
    .snapshot_counters (snapshot_counters),
    .snapshot_errors   (snapshot_errors)
  );

  // ====================================================================
  // Port handshakes
  // ====================================================================
  // Registered readies and valids are also gated by the raw reset pins, so
  // they fall at the asynchronous assertion and no transfer is taken while
  // the logic behind the port is in reset.
  assign qi_ready     = input_ready & rst_n;
  assign pk_valid     = answer_valid & rst_n;
  assign cr_ready     = commit_ready & rst_n;
  assign tp_cmd_ready = command_ready & rst_n;
  assign tp_ld_ready  = load_ready & rst_n;
  assign tp_st_valid  = store_valid & rst_n;
  assign rg_out_valid = ring_out_valid & rg_rst_n;

endmodule
