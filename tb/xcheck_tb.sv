// =============================================================================
// xcheck_tb.sv
// Four-state check of the control outputs after reset
// =============================================================================

module xcheck_tb;

  import glaze_pkg::*;

  // ===========================================================================
  // Timing
  // ===========================================================================
  localparam real CLK_HALF_NS   = 0.5;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam real PCLK_SKEW_NS  = 1.3;
  localparam real RST_LOW_NS    = 40.0;
  localparam real PRESET_LOW_NS = 30.0;
  localparam int  SETTLE_CYCLES = 4;

  int cycles = 1000;

  // ===========================================================================
  // Ports, inputs held at fixed values
  // ===========================================================================
  logic                       clk              = 1'b0;
  logic                       rst_n            = 1'b0;
  logic                       pclk             = 1'b0;
  logic                       presetn          = 1'b0;

  logic                       core_req_valid   = 1'b0;
  logic                       core_req_ready;
  logic [ADDR_WIDTH-1:0]      core_req_addr    = '0;
  logic [ID_WIDTH-1:0]        core_req_id      = '0;
  logic                       core_req_acquire = 1'b0;

  logic                       core_rsp_valid;
  logic                       core_rsp_ready   = 1'b1;
  logic [LINE_BITS-1:0]       core_rsp_data;
  logic [ID_WIDTH-1:0]        core_rsp_id;

  logic                       link_req_valid;
  logic [LINE_ADDR_WIDTH-1:0] link_req_addr;
  logic [LINK_TAG_WIDTH-1:0]  link_req_tag;
  logic                       link_req_credit  = 1'b0;

  logic                       link_rsp_valid   = 1'b0;
  logic                       link_rsp_ready;
  logic [LINK_TAG_WIDTH-1:0]  link_rsp_tag     = '0;
  logic                       link_rsp_last    = 1'b0;
  logic [BEAT_BITS-1:0]       link_rsp_data    = '0;

  logic                       apb_psel         = 1'b0;
  logic                       apb_penable      = 1'b0;
  logic                       apb_pwrite       = 1'b0;
  logic [11:0]                apb_paddr        = '0;
  logic [31:0]                apb_pwdata       = '0;
  logic [31:0]                apb_prdata;
  logic                       apb_pready;
  logic                       apb_pslverr;

  logic [15:0]                scan_in          = '0;
  logic [15:0]                scan_out;
  logic                       scan_en          = 1'b0;
  logic                       test_mode        = 1'b0;

  // New ports of the top fail the compile here, so the list below stays whole.
  glaze_pfc u_dut (.*);

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_SKEW_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  initial begin
    #(PRESET_LOW_NS + PCLK_SKEW_NS);
    presetn = 1'b1;
  end

  initial begin
    #(RST_LOW_NS);
    rst_n = 1'b1;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  int  core_checks = 0;
  int  apb_checks  = 0;
  int  unknowns    = 0;
  bit  core_armed  = 1'b0;
  bit  apb_armed   = 1'b0;
  bit  done        = 1'b0;

  task automatic check_bit(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $display("XCHECK FAIL %0t %s is %b", $time, name, value);
    end
  endtask

  // Armed a few edges after each reset pin rises, so the synchronizers have released.
  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    apb_armed = 1'b1;
  end

  // Sampled away from the active edges
  always @(negedge clk) begin
    if (core_armed && !done) begin
      core_checks++;
      check_bit("core_req_ready", core_req_ready);
      check_bit("core_rsp_valid", core_rsp_valid);
      check_bit("link_req_valid", link_req_valid);
      check_bit("link_rsp_ready", link_rsp_ready);
      for (int i = 0; i < 16; i++)
        check_bit($sformatf("scan_out[%0d]", i), scan_out[i]);
    end
  end

  always @(negedge pclk) begin
    if (apb_armed && !done) begin
      apb_checks++;
      check_bit("apb_pready", apb_pready);
      check_bit("apb_pslverr", apb_pslverr);
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_armed && apb_armed);
    repeat (cycles) @(posedge clk);
    done = 1'b1;
    $display("XCHECK CHECKED %0d core samples, %0d APB samples", core_checks, apb_checks);
    if (core_checks == 0 || apb_checks == 0)
      $display("XCHECK FAIL no samples taken");
    else if (unknowns > 0)
      $display("XCHECK FAIL %0d unknown samples", unknowns);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
