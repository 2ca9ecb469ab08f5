// =============================================================================
// glaze_pfc_tb.sv
// Self-checking top-level testbench of Glaze-PFC
// =============================================================================

`timescale 1ns / 1ps

module glaze_pfc_tb;

  import glaze_pkg::*;

  // ===========================================================================
  // Bench constants
  // ===========================================================================

  localparam int  HIT_LATENCY    = 6;
  localparam int  LINK_LATENCY   = 96;
  localparam int  CREDIT_POOL    = 32;
  localparam int  SHARED_LINES   = 64;
  localparam int  APB_WAIT_LIMIT = 8;
  localparam int  ERROR_LIMIT    = 20;
  localparam int  QUIET_CYCLES   = 24;
  localparam int  MISS_LATENCY   = 90;
  localparam int  FILL_WINDOW    = 4000;
  localparam int  FILL_GOAL      = 490;
  localparam int  DIRECTED_LIMIT = 2048;
  localparam int  FORWARD_GAP    = 20;
  localparam int  FORWARD_AHEAD  = 19;
  localparam int  FORWARD_FIRST  = 24;
  localparam int  FORWARD_HITS   = 400;
  localparam real PCLK_PERIOD    = 10.0;
  localparam real CORE_RESET_NS  = 40.0;
  localparam real APB_RESET_NS   = 30.0;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk              = 1'b0;
  logic         rst_n            = 1'b0;
  logic         pclk             = 1'b0;
  logic         presetn          = 1'b0;

  logic         core_req_valid   = 1'b0;
  wire          core_req_ready;
  logic [39:0]  core_req_addr    = '0;
  logic [7:0]   core_req_id      = '0;
  logic         core_req_acquire = 1'b0;

  wire          core_rsp_valid;
  logic         core_rsp_ready   = 1'b0;
  wire  [511:0] core_rsp_data;
  wire  [7:0]   core_rsp_id;

  wire          link_req_valid;
  wire  [33:0]  link_req_addr;
  wire  [5:0]   link_req_tag;
  wire          link_req_credit;

  logic         link_rsp_valid   = 1'b0;
  wire          link_rsp_ready;
  logic [5:0]   link_rsp_tag     = '0;
  logic         link_rsp_last    = 1'b0;
  logic [255:0] link_rsp_data    = '0;

  logic         apb_psel         = 1'b0;
  logic         apb_penable      = 1'b0;
  logic         apb_pwrite       = 1'b0;
  logic [11:0]  apb_paddr        = '0;
  logic [31:0]  apb_pwdata       = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  logic [15:0]  scan_in          = '0;
  wire  [15:0]  scan_out;
  logic         scan_en          = 1'b0;
  logic         test_mode        = 1'b0;

  glaze_pfc dut (.*);

  // ===========================================================================
  // Run control
  // ===========================================================================

  string  test_name   = "";
  int     seed        = 1;
  real    period_ns   = 1.0;
  bit     clk_stopped = 1'b0;
  longint cycle       = 0;
  int     error_count = 0;
  bit     finished    = 1'b0;
  bit     verbose     = 1'b0;

  // totals over the whole run
  longint request_grand_total  = 0;
  longint response_grand_total = 0;
  longint link_grand_total     = 0;

  // Each run finishes in well under half of this, so a hang is cut short.
  int     watchdog_cycles = 40000;

  // random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // line contents
  // The version sits in the top 16 bits so that a response can be decoded
  // before it is compared.
  function automatic logic [511:0] line_data(logic [33:0] line, int version);
    logic [511:0] data;
    logic [31:0]  word;
    for (int w = 0; w < 16; w++) begin
      word = line[31:0] * 32'h9E37_79B1;
      word = word ^ ({30'b0, line[33:32]} * 32'h7F4A_7C15);
      word = word ^ (version * 32'h85EB_CA6B);
      word = word ^ ((w + 1) * 32'hC2B2_AE35);
      word = word ^ (word >> 15);
      word = word * 32'h2C1B_3C6D;
      word = word ^ (word >> 13);
      data[32*w +: 32] = word;
    end
    data[511:496] = version[15:0];
    return data;
  endfunction

  // errors and end of run
  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%0d cycles, %0d requests, %0d responses, %0d link requests",
             cycle, request_grand_total, response_grand_total, link_grand_total);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0s: %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  function automatic void fail(string check, string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0s cycle %0d: %0s", check, cycle, message);
    if (error_count == ERROR_LIMIT)
      finish_bench();
  endfunction

  `include "glaze_tb_core.svh"
  `include "glaze_tb_link.svh"
  `include "glaze_tb_apb.svh"
  `include "glaze_tb_runs.svh"

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    void'(random32());
  end

  // A set clk_stopped holds clk low. Its edges stay in phase with their
  // first start, so that a restart cannot line clk up with pclk.
  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped)
        clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(0.3 + real'(random_range(0, 999)) / 1000.0 * PCLK_PERIOD);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ===========================================================================
  // Core clock edge
  // ===========================================================================

  always @(posedge clk) begin
    reset_monitor();
    request_monitor();
    response_monitor();
    link_monitor();
    credit_monitor();
    if (clear_pending)
      clear_core_state();

    traffic_step();
    request_drive();
    response_drive();
    link_drive();
    credit_drive();
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Test selection
  // ===========================================================================

  initial begin
    #0.002;
    $display("test %0s seed %0d clk period %0.3f ns", test_name, seed, period_ns);
    fork
      begin
        #(real'(watchdog_cycles) * period_ns);
        fail("watchdog", $sformatf("run not finished after %0d cycles", watchdog_cycles));
        finish_bench();
      end
    join_none
    case (test_name)
      "directed":             run_directed();
      "latency":              run_latency();
      "workload":             run_workload();
      "fence":                run_fence();
      "backpressure":         run_backpressure();
      "collide":              run_collide();
      "reset_core":           run_reset_core();
      "reset_apb":            run_reset_apb();
      "reset_both":           run_reset_both();
      "reset_apb_clock_stop": run_reset_apb_clock(1'b1);
      "reset_apb_clock_run":  run_reset_apb_clock(1'b0);
      "apb":                  run_apb();
      "stress":               run_stress();
      "forward":              run_forward();
      default:                fail("run", $sformatf("unknown test '%0s'", test_name));
    endcase
    finish_bench();
  end

endmodule
