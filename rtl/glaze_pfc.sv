// =============================================================================
// glaze_pfc.sv
// Glaze-PFC top and port registers
// =============================================================================

module glaze_pfc
  import glaze_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  input  logic                       core_req_valid,
  output logic                       core_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_WIDTH-1:0]      core_req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ID_WIDTH-1:0]        core_req_id,
  input  logic                       core_req_acquire,

  output logic                       core_rsp_valid,
  input  logic                       core_rsp_ready,
  output logic [LINE_BITS-1:0]       core_rsp_data,
  output logic [ID_WIDTH-1:0]        core_rsp_id,

  output logic                       link_req_valid,
  output logic [LINE_ADDR_WIDTH-1:0] link_req_addr,
  output logic [LINK_TAG_WIDTH-1:0]  link_req_tag,
  input  logic                       link_req_credit,

  input  logic                       link_rsp_valid,
  output logic                       link_rsp_ready,
  input  logic [LINK_TAG_WIDTH-1:0]  link_rsp_tag,
  input  logic                       link_rsp_last,
  input  logic [BEAT_BITS-1:0]       link_rsp_data,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]                scan_out,
  input  logic                       scan_en,
  input  logic                       test_mode
);

  localparam int FILL_INDEX_WIDTH = $clog2(FILL_BUFFERS);

  // Chains stitched by the flow
  assign scan_out = '0;

  // ===========================================================================
  // Resets
  // ===========================================================================
  logic core_rst_n;
  logic apb_rst_n;

  glaze_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  glaze_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_rst_n)
  );

  // ===========================================================================
  // Request port registers
  // ===========================================================================
  logic                       ready_register;
  logic                       admit_next;
  logic                       request_transfer;
  logic                       request_valid;
  logic                       request_release;
  logic [LINE_ADDR_WIDTH-1:0] request_line;
  logic [ID_WIDTH-1:0]        request_id;
  logic                       request_acquire;
  logic                       request_clk;

  // Ready is ANDed with the synchronizer output to drop it as soon as rst_n
  // falls, before the next edge.
  assign core_req_ready   = ready_register & core_rst_n;
  assign request_transfer = core_req_valid & core_req_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      ready_register <= 1'b1;
    else
      ready_register <= admit_next;
  end

  glaze_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_transfer),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_line    <= core_req_addr[ADDR_WIDTH-1:ADDR_WIDTH-LINE_ADDR_WIDTH];
    request_id      <= core_req_id;
    request_acquire <= core_req_acquire;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= request_transfer | (request_valid & !request_release);
  end

  // ===========================================================================
  // Link response port registers
  // ===========================================================================
  logic                      link_ready_register;
  logic                      beat_ready_next;
  logic                      beat_transfer;
  logic                      beat_valid;
  logic [LINK_TAG_WIDTH-1:0] beat_tag;
  logic                      beat_last;
  logic [BEAT_BITS-1:0]      beat_data;

  assign link_rsp_ready = link_ready_register & core_rst_n;
  assign beat_transfer  = link_rsp_valid & link_rsp_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      link_ready_register <= 1'b1;
    else
      link_ready_register <= beat_ready_next;
  end

  // The beat register loads every cycle and beat_valid marks a transfer.
  // A clock gate here would check link_rsp_valid at its own clock pin, which
  // the tree delivers some 250 ps ahead of the registers, and the 650 ps
  // link budget leaves no room for that.
  always_ff @(posedge clk) begin
    beat_tag  <= link_rsp_tag;
    beat_last <= link_rsp_last;
    beat_data <= link_rsp_data;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_transfer;
  end

  // ===========================================================================
  // Credit input register
  // ===========================================================================
  logic credit_pulse;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      credit_pulse <= 1'b0;
    else
      credit_pulse <= link_req_credit;
  end

  // ===========================================================================
  // APB registers and crossings
  // ===========================================================================
  logic [CONFIG_WIDTH-1:0]           config_word;
  logic                              config_request;
  logic                              config_acknowledge;
  logic                              count_request;
  logic                              count_acknowledge;
  logic [COUNTERS*COUNTER_WIDTH-1:0] count_snapshot;
  logic                              core_in_reset;
  logic                              regs_pready;

  logic                              cfg_prefetch_enable;
  logic [DEPTH_WIDTH-1:0]            cfg_prefetch_depth;
  logic [DEMAND_RESERVE_WIDTH-1:0]   cfg_demand_reserve;
  logic [CREDIT_WIDTH-1:0]           cfg_credit_reserve;

  logic                              event_hit;
  logic                              event_miss;
  logic                              event_merge;
  logic                              event_prefetch;
  logic                              event_fence;
  logic                              event_fill;

  assign apb_pready = regs_pready & apb_rst_n;

  glaze_apb_regs u_apb_regs (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (regs_pready),
    .apb_pslverr        (apb_pslverr),
    .config_word        (config_word),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .count_request      (count_request),
    .count_acknowledge  (count_acknowledge),
    .count_snapshot     (count_snapshot),
    .core_in_reset      (core_in_reset),
    .scan_en            (scan_en)
  );

  glaze_cdc u_cdc (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .pclk                (pclk),
    .config_word         (config_word),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .count_request       (count_request),
    .count_acknowledge   (count_acknowledge),
    .count_snapshot      (count_snapshot),
    .core_in_reset       (core_in_reset),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_prefetch_depth  (cfg_prefetch_depth),
    .cfg_demand_reserve  (cfg_demand_reserve),
    .cfg_credit_reserve  (cfg_credit_reserve),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_merge         (event_merge),
    .event_prefetch      (event_prefetch),
    .event_fence         (event_fence),
    .event_fill          (event_fill),
    .scan_en             (scan_en)
  );

  // ===========================================================================
  // Core units
  // ===========================================================================
  logic                              fill_request_valid;
  logic [FILL_INDEX_WIDTH-1:0]       fill_request_index;
  logic [LINE_ADDR_WIDTH-1:0]        fill_request_line;
  logic                              fill_grant;
  logic [FILL_BUFFERS-1:0]           fill_waiting;
  logic                              fill_match_valid;
  logic [FILL_INDEX_WIDTH-1:0]       fill_match_index;
  logic                              fill_p3_valid;
  logic [FILL_INDEX_WIDTH-1:0]       fill_p3_index;
  logic                              fill_p5_valid;
  logic [FILL_INDEX_WIDTH-1:0]       fill_p5_index;
  logic                              forward_valid;
  logic [FILL_INDEX_WIDTH-1:0]       forward_index;
  logic [LINE_BITS-1:0]              fill_write_data;
  logic [LINE_BITS-1:0]              fill_response_data;

  logic                              candidate_valid;
  logic [LINE_ADDR_WIDTH-1:0]        candidate_line;
  logic                              candidate_pop;
  logic                              train_valid;
  logic [CONTEXT_WIDTH-1:0]          train_context;
  logic [LINE_ADDR_WIDTH-1:0]        train_line;

  logic [LINE_ADDR_WIDTH-1:0]        match_line;
  logic                              entry_match_valid;
  logic [OLT_INDEX_WIDTH-1:0]        entry_match_index;
  logic [OLT_INDEX_WIDTH:0]          entry_live_count;
  logic                              allocate_valid;
  logic [LINE_ADDR_WIDTH-1:0]        allocate_line;
  logic                              allocate_prefetch;
  logic [OLT_INDEX_WIDTH-1:0]        allocate_index;
  logic                              fence;
  logic                              release_valid;
  logic [OLT_INDEX_WIDTH-1:0]        release_index;
  logic [FILL_INDEX_WIDTH-1:0]       release_fill;
  logic [LINE_ADDR_WIDTH-1:0]        beat_entry_line;
  logic                              beat_entry_discard;
  logic [OLT_INDEX_WIDTH-1:0]        issue_index;
  logic [LINE_ADDR_WIDTH-1:0]        issue_line;

  logic [$clog2(WAITER_ENTRIES):0]   waiter_used_count;
  logic                              append_valid;
  logic                              append_merge;
  logic                              append_to_fill;
  logic [OLT_INDEX_WIDTH-1:0]        append_entry;
  logic [FILL_INDEX_WIDTH-1:0]       append_fill;
  logic [ID_WIDTH-1:0]               append_id;
  logic                              pop_valid;
  logic [FILL_INDEX_WIDTH-1:0]       pop_fill;
  logic [ID_WIDTH-1:0]               pop_id;

  logic [CREDIT_WIDTH-1:0]           credits;
  logic [OLT_INDEX_WIDTH:0]          issue_queued;

  logic                              data_enable;
  logic                              data_write;
  logic [DATA_ROW_WIDTH-1:0]         data_address;
  logic                              data_capture;
  logic [LINE_BITS-1:0]              slice_data;

  logic                              response_valid;
  logic [ID_WIDTH-1:0]               response_id;
  logic                              response_from_fill;
  logic [FILL_INDEX_WIDTH-1:0]       response_fill_index;
  logic [$clog2(RSP_QUEUE_DEPTH+2)-1:0] response_occupied;

  glaze_tag_pipe u_tag_pipe (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_line        (request_line),
    .request_id          (request_id),
    .request_acquire     (request_acquire),
    .request_release     (request_release),
    .ready_register      (ready_register),
    .admit_next          (admit_next),
    .cfg_demand_reserve  (cfg_demand_reserve),
    .cfg_credit_reserve  (cfg_credit_reserve),
    .fill_request_valid  (fill_request_valid),
    .fill_request_index  (fill_request_index),
    .fill_request_line   (fill_request_line),
    .fill_grant          (fill_grant),
    .fill_waiting        (fill_waiting),
    .fill_match_valid    (fill_match_valid),
    .fill_match_index    (fill_match_index),
    .fill_p3_valid       (fill_p3_valid),
    .fill_p3_index       (fill_p3_index),
    .fill_p5_valid       (fill_p5_valid),
    .fill_p5_index       (fill_p5_index),
    .forward_valid       (forward_valid),
    .forward_index       (forward_index),
    .candidate_valid     (candidate_valid),
    .candidate_line      (candidate_line),
    .candidate_pop       (candidate_pop),
    .train_valid         (train_valid),
    .train_context       (train_context),
    .train_line          (train_line),
    .match_line          (match_line),
    .entry_match_valid   (entry_match_valid),
    .entry_match_index   (entry_match_index),
    .entry_live_count    (entry_live_count),
    .allocate_valid      (allocate_valid),
    .allocate_line       (allocate_line),
    .allocate_prefetch   (allocate_prefetch),
    .allocate_index      (allocate_index),
    .fence               (fence),
    .waiter_used_count   (waiter_used_count),
    .append_valid        (append_valid),
    .append_merge        (append_merge),
    .append_to_fill      (append_to_fill),
    .append_entry        (append_entry),
    .append_fill         (append_fill),
    .append_id           (append_id),
    .pop_valid           (pop_valid),
    .pop_fill            (pop_fill),
    .pop_id              (pop_id),
    .credits             (credits),
    .issue_queued        (issue_queued),
    .data_enable         (data_enable),
    .data_write          (data_write),
    .data_address        (data_address),
    .data_capture        (data_capture),
    .response_valid      (response_valid),
    .response_id         (response_id),
    .response_from_fill  (response_from_fill),
    .response_fill_index (response_fill_index),
    .response_occupied   (response_occupied),
    .event_hit           (event_hit),
    .event_miss          (event_miss),
    .event_merge         (event_merge),
    .event_fence         (event_fence),
    .event_fill          (event_fill)
  );

  glaze_olt u_olt (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .match_line     (match_line),
    .match_valid    (entry_match_valid),
    .match_index    (entry_match_index),
    .allocate_valid (allocate_valid),
    .allocate_line  (allocate_line),
    .allocate_index (allocate_index),
    .fence          (fence),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .beat_capture   (beat_valid & !beat_last),
    .beat_index     (beat_tag),
    .beat_line      (beat_entry_line),
    .beat_discard   (beat_entry_discard),
    .issue_index    (issue_index),
    .issue_line     (issue_line),
    .live_count     (entry_live_count)
  );

  glaze_waiters u_waiters (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .append_valid   (append_valid),
    .append_merge   (append_merge),
    .append_to_fill (append_to_fill),
    .append_entry   (append_entry),
    .append_fill    (append_fill),
    .append_id      (append_id),
    .move_valid     (release_valid),
    .move_entry     (release_index),
    .move_fill      (release_fill),
    .pop_valid      (pop_valid),
    .pop_fill       (pop_fill),
    .pop_id         (pop_id),
    .fill_waiting   (fill_waiting),
    .used_count     (waiter_used_count)
  );

  glaze_fill u_fill (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_ready_next (beat_ready_next),
    .entry_line      (beat_entry_line),
    .entry_discard   (beat_entry_discard),
    .release_valid   (release_valid),
    .release_index   (release_index),
    .release_fill    (release_fill),
    .fence           (fence),
    .match_line      (match_line),
    .match_valid     (fill_match_valid),
    .match_index     (fill_match_index),
    .request_valid   (fill_request_valid),
    .request_index   (fill_request_index),
    .request_line    (fill_request_line),
    .request_grant   (fill_grant),
    .slot_p3_valid   (fill_p3_valid),
    .slot_p3_index   (fill_p3_index),
    .slot_p5_valid   (fill_p5_valid),
    .slot_p5_index   (fill_p5_index),
    .waiting         (fill_waiting),
    .forward_valid   (forward_valid),
    .forward_index   (forward_index),
    .response_select (response_fill_index),
    .write_data      (fill_write_data),
    .response_data   (fill_response_data)
  );

  glaze_stream u_stream (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .train_valid         (train_valid),
    .train_context       (train_context),
    .train_line          (train_line),
    .cfg_prefetch_enable (cfg_prefetch_enable),
    .cfg_prefetch_depth  (cfg_prefetch_depth),
    .candidate_valid     (candidate_valid),
    .candidate_line      (candidate_line),
    .candidate_pop       (candidate_pop)
  );

  glaze_issue u_issue (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .enqueue_valid    (allocate_valid),
    .enqueue_index    (allocate_index),
    .enqueue_prefetch (allocate_prefetch),
    .credit_pulse     (credit_pulse),
    .lookup_index     (issue_index),
    .lookup_line      (issue_line),
    .link_req_valid   (link_req_valid),
    .link_req_addr    (link_req_addr),
    .link_req_tag     (link_req_tag),
    .credits          (credits),
    .queued           (issue_queued),
    .event_prefetch   (event_prefetch)
  );

  glaze_data_array u_data_array (
    .clk            (clk),
    .scan_en        (scan_en),
    .access_enable  (data_enable),
    .access_write   (data_write),
    .access_address (data_address),
    .write_data     (fill_write_data),
    .capture        (data_capture),
    .slice_data     (slice_data)
  );

  glaze_rsp_queue u_rsp_queue (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .push_valid     (response_valid),
    .push_id        (response_id),
    .push_from_fill (response_from_fill),
    .slice_data     (slice_data),
    .fill_data      (fill_response_data),
    .core_rsp_ready (core_rsp_ready),
    .core_rsp_valid (core_rsp_valid),
    .core_rsp_data  (core_rsp_data),
    .core_rsp_id    (core_rsp_id),
    .occupied       (response_occupied)
  );

endmodule
