// =============================================================================
// glaze_tb_apb.svh
// APB master, register checks and resets
// =============================================================================

  // ===========================================================================
  // APB state
  // ===========================================================================

  int      apb_reset_count   = 0;
  realtime presetn_rise_time = 0.0;
  realtime rst_n_fall_time   = 0.0;

  // sampled at each pclk edge
  logic    apb_seen_ready = 1'b0;
  logic    apb_seen_error = 1'b0;
  logic [31:0] apb_seen_data = '0;

  int      apb_armed_edges = 0;

  always @(posedge pclk) begin
    if (!presetn && apb_armed_edges < 3)
      apb_armed_edges++;
    if (!presetn && apb_pready && apb_armed_edges >= 3)
      fail("reset", "apb_pready high at a pclk edge while presetn is low");
    apb_seen_ready = apb_pready;
    apb_seen_error = apb_pslverr;
    apb_seen_data  = apb_prdata;
  end

  // ===========================================================================
  // Register map
  // ===========================================================================

  function automatic bit register_config(logic [11:0] offset);
    return offset == REG_CTRL || offset == REG_PF_DEPTH || offset == REG_RESERVE;
  endfunction

  function automatic bit register_counter(logic [11:0] offset);
    return offset == REG_HIT_COUNT  || offset == REG_MISS_COUNT     ||
           offset == REG_MERGE_COUNT || offset == REG_PREFETCH_COUNT ||
           offset == REG_FENCE_COUNT || offset == REG_FILL_COUNT;
  endfunction

  function automatic bit register_mapped(logic [11:0] offset);
    return offset == REG_ID || offset == REG_STATUS ||
           register_config(offset) || register_counter(offset);
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] offset);
    case (offset)
      REG_CTRL:     return 32'h0000_0001;
      REG_PF_DEPTH: return 32'h0000_000F;
      REG_RESERVE:  return 32'h0000_3F7F;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(logic [11:0] offset);
    case (offset)
      REG_ID:       return ID_VALUE;
      REG_CTRL:     return {31'b0, RESET_PREFETCH_ENABLE};
      REG_PF_DEPTH: return {28'b0, RESET_PREFETCH_DEPTH};
      REG_RESERVE:  return {18'b0, RESET_CREDIT_RESERVE, 1'b0, RESET_DEMAND_RESERVE};
      default:      return 32'h0000_0000;
    endcase
  endfunction

  // core held in reset long enough for the APB side to see it
  function automatic bit core_reset_seen();
    return !rst_n && ($realtime - rst_n_fall_time) >= 4.0 * PCLK_PERIOD;
  endfunction

  // ===========================================================================
  // Transfers
  // ===========================================================================

  // APB inputs change 1 ns after the edge and outputs are read from the
  // edge's own samples, so no transfer depends on process order at the edge.
  task automatic apb_edge();
    @(posedge pclk);
    #(1.0);
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] offset, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit error,
                              output int waits, output bit aborted);
    int resets = apb_reset_count;
    waits     = 0;
    aborted   = 1'b0;
    read_data = '0;
    error     = 1'b0;

    apb_edge();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = offset;
    apb_pwdata  = write_data;
    apb_edge();
    apb_penable = 1'b1;
    forever begin
      apb_edge();
      if (!presetn || apb_reset_count != resets) begin
        aborted = 1'b1;
        break;
      end
      if (apb_seen_ready)
        break;
      waits++;
      if (waits > 64) begin
        fail("apb", $sformatf("transfer at offset %03x never completes", offset));
        break;
      end
    end
    read_data   = apb_seen_data;
    error       = apb_seen_error;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(random32());
    apb_pwdata  = random32();
  endtask

  // wait states allowed for one transfer
  function automatic int wait_limit(bit write, logic [11:0] offset, bit core_in_reset);
    if (!register_mapped(offset) || (write && !register_config(offset)))
      return APB_WAIT_LIMIT;
    if (write)
      return core_in_reset ? 0 : APB_WAIT_LIMIT;
    if (register_counter(offset))
      return core_in_reset ? 0 : APB_WAIT_LIMIT;
    return 0;
  endfunction

  // The APB side stays in reset for up to three edges after presetn rises,
  // so a transfer that starts then may see that many extra wait states.
  function automatic int wait_allowance();
    return ($realtime - presetn_rise_time) < 4.0 * PCLK_PERIOD ? 3 : 0;
  endfunction

  task automatic apb_write(input logic [11:0] offset, input logic [31:0] data, output bit aborted);
    logic [31:0] read_data;
    bit          error;
    int          waits;
    bit          in_reset  = core_reset_seen();
    int          allowance = wait_allowance();
    apb_transfer(1'b1, offset, data, read_data, error, waits, aborted);
    if (aborted)
      return;
    if (waits > wait_limit(1'b1, offset, in_reset && core_reset_seen()) + allowance)
      fail("apb", $sformatf("write to %03x took %0d wait states", offset, waits));
    if (error !== !register_config(offset))
      fail("apb", $sformatf("write to %03x completed with pslverr %0b", offset, error));
  endtask

  task automatic apb_read(input logic [11:0] offset, output logic [31:0] data, output bit aborted);
    bit error;
    int waits;
    bit in_reset  = core_reset_seen();
    int allowance = wait_allowance();
    apb_transfer(1'b0, offset, 32'h0, data, error, waits, aborted);
    if (aborted)
      return;
    if (waits > wait_limit(1'b0, offset, in_reset && core_reset_seen()) + allowance)
      fail("apb", $sformatf("read of %03x took %0d wait states", offset, waits));
    if (error !== !register_mapped(offset))
      fail("apb", $sformatf("read of %03x completed with pslverr %0b", offset, error));
    if (!register_mapped(offset) && data !== 32'h0)
      fail("apb", $sformatf("read of unmapped %03x returned %08x", offset, data));
    if (in_reset && core_reset_seen() && register_counter(offset) && data !== 32'h0)
      fail("apb", $sformatf("counter %03x read %08x during a core reset", offset, data));
  endtask

  // The core can take a new value before the write completes, so prefetch
  // counts as on from the start of a write that enables it.
  task automatic write_register(input logic [11:0] offset, input logic [31:0] data);
    bit aborted;
    if (offset == REG_CTRL && data[0])
      prefetch_off_from = -1;
    apb_write(offset, data, aborted);
    if (aborted)
      fail("apb", $sformatf("write to %03x aborted", offset));
    if (offset == REG_CTRL && !data[0] && rst_n)
      prefetch_off_from = cycle + 100;
  endtask

  task automatic read_register(input logic [11:0] offset, output logic [31:0] data);
    bit aborted;
    apb_read(offset, data, aborted);
    if (aborted)
      fail("apb", $sformatf("read of %03x aborted", offset));
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected);
    logic [31:0] data;
    read_register(offset, data);
    if (data !== expected)
      fail("apb", $sformatf("register %03x read %08x, expected %08x", offset, data, expected));
  endtask

  // ===========================================================================
  // Counters
  // ===========================================================================

  typedef struct {
    longint hit;
    longint miss;
    longint merge;
    longint prefetch;
    longint fence;
    longint fill;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    read_register(REG_HIT_COUNT, data);      counters.hit      = data;
    read_register(REG_MISS_COUNT, data);     counters.miss     = data;
    read_register(REG_MERGE_COUNT, data);    counters.merge    = data;
    read_register(REG_PREFETCH_COUNT, data); counters.prefetch = data;
    read_register(REG_FENCE_COUNT, data);    counters.fence    = data;
    read_register(REG_FILL_COUNT, data);     counters.fill     = data;
  endtask

  // Call only with the block quiet and no core reset since the totals began.
  task automatic check_counter_totals(string where);
    counters_t counters;
    read_counters(counters);
    if (counters.hit + counters.miss != accepted_total)
      fail("counters", $sformatf("%0s: HIT %0d + MISS %0d, but %0d requests were accepted",
                                 where, counters.hit, counters.miss, accepted_total));
    if (counters.fence != acquire_total)
      fail("counters", $sformatf("%0s: FENCE %0d, but %0d acquires were accepted",
                                 where, counters.fence, acquire_total));
    if (counters.merge > counters.miss)
      fail("counters", $sformatf("%0s: MERGE %0d above MISS %0d", where, counters.merge, counters.miss));
    if (counters.miss - counters.merge + counters.prefetch != link_sent_total)
      fail("counters", $sformatf("%0s: MISS %0d - MERGE %0d + PREFETCH %0d, but %0d link requests were sent",
                                 where, counters.miss, counters.merge, counters.prefetch, link_sent_total));
    if (counters.fill > link_filled_total || (acquire_total == 0 && counters.fill != link_filled_total))
      fail("counters", $sformatf("%0s: FILL %0d against %0d lines returned", where, counters.fill, link_filled_total));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  realtime clk_rise_time  = 0.0;
  realtime pclk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  always @(posedge pclk)
    pclk_rise_time = $realtime;

  // A reset edge that lands on a rising clock edge races the bench's own
  // sampling, so reset edges are moved clear of both clocks. A stopped clk
  // has no edge to avoid.
  task automatic clear_of_edges();
    real from_clk;
    real from_pclk;
    for (int tries = 0; tries < 8; tries++) begin
      from_clk  = $realtime - clk_rise_time;
      from_pclk = $realtime - pclk_rise_time;
      if ((clk_stopped || (from_clk > 0.1 * period_ns && from_clk < 0.9 * period_ns)) &&
          from_pclk > 0.2 && from_pclk < PCLK_PERIOD - 0.2)
        return;
      #(0.3 * period_ns);
    end
  endtask

  task automatic core_reset_pulse(real low_ns);
    clear_of_edges();
    rst_n           = 1'b0;
    rst_n_fall_time = $realtime;
    #0.01;
    if (core_req_ready || link_rsp_ready)
      fail("reset", "ready output still high after rst_n fell");
    #(low_ns - 0.01);
    clear_of_edges();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real low_ns);
    clear_of_edges();
    presetn = 1'b0;
    apb_reset_count++;
    prefetch_off_from = -1;
    #0.01;
    if (apb_pready)
      fail("reset", "apb_pready still high after presetn fell");
    #(low_ns - 0.01);
    clear_of_edges();
    presetn           = 1'b1;
    presetn_rise_time = $realtime;
  endtask

  // random point inside a core clock cycle
  task automatic mid_clk();
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * real'(random_range(0, 99)) / 100.0));
  endtask

  // random point inside an APB clock cycle
  task automatic mid_pclk();
    @(posedge pclk);
    #(PCLK_PERIOD * (0.2 + 0.6 * real'(random_range(0, 99)) / 100.0));
  endtask
