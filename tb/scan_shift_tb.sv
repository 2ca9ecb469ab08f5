// =============================================================================
// scan_shift_tb.sv
// Pseudo-random flush through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_ERRORS = 20;

  // ---------------------------------------------------------------------------
  // Block ports
  // ---------------------------------------------------------------------------
  logic         clock = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         core_req_valid;
  logic [39:0]  core_req_addr;
  logic [7:0]   core_req_id;
  logic         core_req_acquire;
  logic         core_rsp_ready;
  logic         link_req_credit;
  logic         link_rsp_valid;
  logic [5:0]   link_rsp_tag;
  logic         link_rsp_last;
  logic [255:0] link_rsp_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;

  wire          core_req_ready;
  wire          core_rsp_valid;
  wire  [511:0] core_rsp_data;
  wire  [7:0]   core_rsp_id;
  wire          link_req_valid;
  wire  [33:0]  link_req_addr;
  wire  [5:0]   link_req_tag;
  wire          link_rsp_ready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  glaze_pfc dut (
    .clk              (clock),
    .rst_n            (rst_n),
    .pclk             (clock),
    .presetn          (presetn),
    .core_req_valid   (core_req_valid),
    .core_req_ready   (core_req_ready),
    .core_req_addr    (core_req_addr),
    .core_req_id      (core_req_id),
    .core_req_acquire (core_req_acquire),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_ready   (core_rsp_ready),
    .core_rsp_data    (core_rsp_data),
    .core_rsp_id      (core_rsp_id),
    .link_req_valid   (link_req_valid),
    .link_req_addr    (link_req_addr),
    .link_req_tag     (link_req_tag),
    .link_req_credit  (link_req_credit),
    .link_rsp_valid   (link_rsp_valid),
    .link_rsp_ready   (link_rsp_ready),
    .link_rsp_tag     (link_rsp_tag),
    .link_rsp_last    (link_rsp_last),
    .link_rsp_data    (link_rsp_data),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Both clock ports share one source, so they stay in phase.
  always #(PERIOD_NS / 2) clock = ~clock;

  // ---------------------------------------------------------------------------
  // Pattern generators
  // ---------------------------------------------------------------------------
  // Each chain has two copies of one 32-bit LFSR (x^32 + x^22 + x^2 + x + 1).
  // The driving copy feeds scan_in, and the checking copy starts once the
  // chain is full, so it gives the bit now due at scan_out.
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  logic [31:0] drive_state [CHAINS];
  logic [31:0] check_state [CHAINS];
  int          length      [CHAINS];
  int          invert      [CHAINS];

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  int    seed;
  int    longest;
  int    edges;
  int    checked;
  int    errors;
  int    value;
  string key;
  logic  expected;

  initial begin
    longest = 0;
    errors  = 0;
    checked = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      // Icarus takes only a plain variable here, never an array word.
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 1) begin
        $display("SHIFT FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(key, value) || value < 0 || value > 1) begin
        $display("SHIFT FAIL no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      drive_state[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed;
      if (drive_state[chain] == 0)
        drive_state[chain] = 32'h1;
      check_state[chain] = drive_state[chain];
    end

    // The pattern after the fill is twice the longest chain.
    if (!$value$plusargs("edges=%d", edges))
      edges = 3 * longest;

    // Functional mode holds every output gate low
    rst_n            = 1'b1;
    presetn          = 1'b1;
    test_mode        = 1'b1;
    scan_en          = 1'b0;
    scan_in          = '0;
    core_req_valid   = 1'b0;
    core_req_addr    = '0;
    core_req_id      = '0;
    core_req_acquire = 1'b0;
    core_rsp_ready   = 1'b0;
    link_req_credit  = 1'b0;
    link_rsp_valid   = 1'b0;
    link_rsp_tag     = '0;
    link_rsp_last    = 1'b0;
    link_rsp_data    = '0;
    apb_psel         = 1'b0;
    apb_penable      = 1'b0;
    apb_pwrite       = 1'b0;
    apb_paddr        = '0;
    apb_pwdata       = '0;

    #(PERIOD_NS / 10);
    if (scan_out !== 16'h0000) begin
      $display("SHIFT ERROR scan_out is %b with scan_en low", scan_out);
      errors++;
    end

    // First bit in ahead of the first rising edge
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain]     = drive_state[chain][31];
      drive_state[chain] = lfsr_step(drive_state[chain]);
    end

    // Sample and drive at each falling edge, after the chains have shifted
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          expected = check_state[chain][31] ^ invert[chain][0];
          check_state[chain] = lfsr_step(check_state[chain]);
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= MAX_ERRORS)
              $display("SHIFT ERROR chain %0d edge %0d scan_out %b expected %b",
                       chain, edge_count, scan_out[chain], expected);
          end
        end
        scan_in[chain]     = drive_state[chain][31];
        drive_state[chain] = lfsr_step(drive_state[chain]);
      end
    end

    $display("SHIFT CHECKED chains %0d edges %0d bits %0d errors %0d", CHAINS, edges, checked, errors);
    if (errors == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL");
    $finish;
  end

endmodule
