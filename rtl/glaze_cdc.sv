// =============================================================================
// glaze_cdc.sv
// Configuration and counter crossings between pclk and clk
// =============================================================================

module glaze_cdc (
  input  logic                                                    clk,
  input  logic                                                    core_rst_n,
  input  logic                                                    pclk,
  input  logic [glaze_pkg::CONFIG_WIDTH-1:0]                      config_word,
  input  logic                                                    config_request,
  output logic                                                    config_acknowledge,
  input  logic                                                    count_request,
  output logic                                                    count_acknowledge,
  output logic [glaze_pkg::COUNTERS*glaze_pkg::COUNTER_WIDTH-1:0] count_snapshot,
  output logic                                                    core_in_reset,
  output logic                                                    cfg_prefetch_enable,
  output logic [3:0]                                              cfg_prefetch_depth,
  output logic [6:0]                                              cfg_demand_reserve,
  output logic [5:0]                                              cfg_credit_reserve,
  input  logic                                                    event_hit,
  input  logic                                                    event_miss,
  input  logic                                                    event_merge,
  input  logic                                                    event_prefetch,
  input  logic                                                    event_fence,
  input  logic                                                    event_fill,
  input  logic                                                    scan_en
);

  import glaze_pkg::*;

  // ===========================================================================
  // Core reset state to pclk
  // ===========================================================================
  logic core_running;
  logic core_running_seen;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      core_running <= 1'b0;
    else
      core_running <= 1'b1;
  end

  // No reset on this synchronizer, so STATUS and the send logic see the
  // true core state from the first edges after an APB reset.
  glaze_sync #(.WIDTH(1)) u_core_state_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (core_running),
    .data_out (core_running_seen)
  );

  assign core_in_reset = !core_running_seen;

  // ===========================================================================
  // Configuration handshake
  // ===========================================================================
  logic config_request_seen;
  logic config_taken;
  logic config_capture;
  logic config_load;
  logic config_clk;

  glaze_sync #(.WIDTH(1)) u_config_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      config_taken <= 1'b0;
    else
      config_taken <= config_request_seen;
  end

  assign config_capture = config_request_seen & !config_taken;

  // No reset on this synchronizer. config_taken falls only after the core side
  // sees the request fall, so a cleared copy would let the pclk side start
  // a handshake on a stale acknowledge after an APB reset.
  glaze_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (config_taken),
    .data_out (config_acknowledge)
  );

  // Core copy of the configuration. The gate is held open in reset so that
  // the synchronous clear reaches the bank, and the counters do the same.
  assign config_load = config_capture | !core_rst_n;

  glaze_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_prefetch_enable <= RESET_PREFETCH_ENABLE;
      cfg_prefetch_depth  <= RESET_PREFETCH_DEPTH;
      cfg_demand_reserve  <= RESET_DEMAND_RESERVE;
      cfg_credit_reserve  <= RESET_CREDIT_RESERVE;
    end else begin
      {cfg_prefetch_enable, cfg_prefetch_depth, cfg_demand_reserve, cfg_credit_reserve} <= config_word;
    end
  end

  // ===========================================================================
  // Event counters
  // ===========================================================================
  logic [COUNTERS-1:0]               event_pulse;
  wire  [COUNTERS*COUNTER_WIDTH-1:0] counter_values;

  assign event_pulse = {event_fill, event_fence, event_prefetch, event_merge, event_miss, event_hit};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic                     counter_load;
    logic                     counter_clk;
    logic [COUNTER_WIDTH-1:0] count;

    assign counter_load = event_pulse[i] | !core_rst_n;

    glaze_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_load),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!core_rst_n)
        count <= '0;
      else
        count <= count + 1'b1;
    end

    assign counter_values[i*COUNTER_WIDTH +: COUNTER_WIDTH] = count;
  end

  // ===========================================================================
  // Counter sample handshake
  // ===========================================================================
  logic count_request_seen;
  logic count_taken;
  logic count_capture;
  logic snapshot_clk;

  glaze_sync #(.WIDTH(1)) u_count_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (count_request),
    .data_out (count_request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      count_taken <= 1'b0;
    else
      count_taken <= count_request_seen;
  end

  assign count_capture = count_request_seen & !count_taken;

  // No reset on this synchronizer. count_taken falls only after the core side
  // sees the request fall, so a cleared copy would let the pclk side start
  // a handshake on a stale acknowledge after an APB reset.
  glaze_sync #(.WIDTH(1)) u_count_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (count_taken),
    .data_out (count_acknowledge)
  );

  // All six counters on one edge, held until the next request
  glaze_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (count_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    count_snapshot <= counter_values;
  end

endmodule
