=========================
Glaze-PFC design review
=========================

The plan of Glaze-PFC was reviewed by readers who had no part in it. Each
fault below is shown by a failing case worked through the plan, and the plan
was changed as the fix column says. Rows R1 to R12 come from the first review
and rows R13 to R16 from a second review of the fixed plan. Rows R17 to R22 are
faults of the fixed plan that the protocol models showed by counterexample, and
rows R23 and R24 were found while the RTL and the constraints were written.
Rows R25 to R27 come from a review of the fix of R23 and of the beat line
register, by a reader who had only the requirements, the specification and the
change. Row R28 was found in the RTL after the layout had passed sign-off.

A row is open until the run that covers it has passed. A closed row passed in
the bench runs of the testbench on the RTL with 57 outstanding-line entries, in
``make model``, or in the run that its last column names. Sections cited are those of
*Glaze-PFC specification*. Bench cases are numbered as in *Glaze-PFC protocol
models*, section 7. A model named in the last column fails with the named
switch off, as section 6 of that document gives.

1 Findings
==========

The table below gives each failing case with its severity, its fix or the
reason for none, the test or run that covers it, and its status.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 7 29 20 6

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Requests A and B for one uncached line are accepted on consecutive
       edges. B reaches the P2 match before A's allocation in P3 is written,
       so two entries fetch the line and one set holds it twice. A probe beside
       a demand on one line does the same.
     - high
     - The P2 match also compares the line that the slot in P3 is allocating,
       and a match merges into that entry.
     - bench case of two misses to one line one cycle apart, demand and probe
       in both orders, and a load to the line of an acquire (case 1). Pipeline
       model, R1_FIX.
     - closed
   * - R2
     - With a slot for every forward and probe, a demand-missed line costs
       three slots (miss, fill and forward), and fills stop at 333 lines per
       1,000 cycles.
     - high
     - The fill slot carries its oldest waiter to P5, and later waiters leave
       the fill buffer for the response queue without a slot. A demand-missed
       line costs two slots. A prefetched line that is used still costs three,
       and section 4.2 states that limit.
     - workload run, ``FIGURE fill_lines_per_kcycle``
     - closed
   * - R3
     - ``core_rsp_ready`` is low for 30 cycles while lines return at the link
       rate. Forwards keep entering with priority, and the tenth response finds
       no queue entry.
     - high
     - Each response reserves a queue entry before it starts. A forward without
       one waits in its fill buffer, and full fill buffers hold the link off.
     - bench run with ``core_rsp_ready`` low through a fill burst
     - closed
   * - R4
     - Entry E is released at its last beat in cycle r, while demand M matched E
       in P2. M writes its waiter under E in r+1, E is allocated to line X in
       r+2, and M receives the data of X or no response.
     - high
     - At release the waiter list moves to the fill buffer. A P3 merge into an
       entry released since the P2 of that slot goes to the buffer, which
       closes its list after the P2 of its fill slot.
     - bench case of a merge in the release cycle and reuse of the entry
       (case 2). Pipeline model, R4_FIX.
     - closed
   * - R5
     - With release, the registered ready and P1 to P3 of the next miss counted,
       an entry turns over in about 105 cycles. 48 entries then carry about 460
       lines per 1,000 cycles, and four fill buffers at most 400.
     - high
     - ``OLT_ENTRIES`` planned at 60 and set within 57 to 64 at the first
       synthesis, six fill buffers, and a goal of 490 lines per 1,000 cycles
       over 4,000 cycles from the first fill, on demand misses to distinct
       lines.
     - workload run, ``FIGURE fill_lines_per_kcycle``
     - closed
   * - R6
     - ``rst_n`` falls between edges. ``core_req_ready`` is a flop with a
       synchronous reset and is still high at the next edge. The core counts
       its request as taken while the same edge clears the request register.
       ``link_rsp_ready`` drops a beat in the same way.
     - high
     - The ready outputs are ANDed at the pin with the asynchronously asserted
       reset, under a ``set_max_delay``.
     - bench reset runs with valid held high through the reset, each domain
       alone
     - closed
   * - R7
     - A beat held by the link through a core reset is accepted after it, when
       its tag names a new entry, and the data of another line is written and
       forwarded. A reset between the two beats makes beat 1 look like beat 0.
     - high
     - ``rst_n`` also resets the link layer's side of both channels, and no beat
       of a request sent before a reset arrives after it. The link model of
       the bench does the same.
     - bench reset between beat 0 and beat 1, and in mid-burst (case 8).
       Message model, R7_FIX.
     - closed
   * - R8
     - Credits returned in the first cycles after ``rst_n`` rises reach a credit
       counter that its reset synchronizer still holds, and are lost for good.
     - high
     - The link returns credits only from the first cycle in which
       ``link_rsp_ready`` is high after the reset.
     - bench credits in each of the first three cycles after that point
       (case 9). Message model, R8_FIX.
     - closed
   * - R9
     - Only M6 runs east-west over the macros. About 1,040 line bits must cross
       the western columns, against about 820 to 1,100 free M6 tracks over
       84 um.
     - high
     - A 20 um routing channel between the macro rows, the array flush with the
       north edge, and a count of the bits across each cut (section 5.3).
     - global-route overflow and congestion map of the first placement run
     - closed
   * - R10
     - The fakeram Liberty files charge about 2.7 mW of clock-pin energy per
       macro at 1 GHz on top of ``macro_mw``. The IR check then carries about
       77 mW of macros instead of 39 mW.
     - medium
     - Sign-off reads copies of the three Liberty files without internal
       power, generated at run time, and ``macro_mw`` carries the whole figure.
     - power of sign-off run signoff_1, with no internal power on any macro
       and 40.9 mW for the 13 macros (the 39 mW of ``macro_mw``, plus 0.13 mW
       of Liberty leakage each and the switching of their output nets)
     - closed
   * - R11
     - The bar of 94,000 cells lets synthesis hold 141,000 cells, three times
       the planned size.
     - medium
     - None. The bar is a ceiling at twice the planned size, because synthesis
       settings alone move the count by half. The planned 47,000 stays in the
       specification, and each synthesis reports its count against it.
     - cell count in each run record
     - closed
   * - R12
     - A core of 213 x 133 um does not give the starting utilization of 53%.
     - low
     - The outline is computed from the first synthesis, about 217 x 136 um at
       the estimated cell area (section 5.1).
     - floorplan script, utilization
     - closed
   * - R13
     - Responses return out of order and carry only the requester ID. A core
       cannot then match two outstanding loads that share an ID.
     - high
     - An ID is not reused while a request with it is outstanding.
       ``id[4:0]`` names the context and ``id[7:5]`` the load within it. The
       core model of the bench asserts the rule.
     - bench assertion in all runs
     - closed
   * - R14
     - A request allocated after an acquire reaches the link ahead of the
       request of the acquire. The remote endpoint serves it first, and a
       load after the fence gets stale data.
     - high
     - Link requests leave in allocation order.
     - fence run with credits exhausted (case 10). Message model, R14_FIX.
     - closed
   * - R15
     - With RESERVE.DEMAND at 0, a probe takes the last free OLT entry while a
       demand accepted under ``core_req_ready`` is still in P1 or P2, and the
       demand finds no entry.
     - high
     - A probe allocates only while the free entries exceed both the reserve
       and the demands accepted and not yet past P3.
     - collide run with RESERVE.DEMAND at 0 (case 3). Pipeline model,
       R15_FIX.
     - closed
   * - R16
     - Two requests to one line that an acquire separates wait on different
       entries, and their responses can return in either order, against the
       promise of request order on one line.
     - medium
     - Decision, not a change. Order between entries is free, also for one
       line across an acquire, and the specification says so (section 2.2).
     - collide run with reordered returns
     - closed
   * - R17
     - A demand reads the tag that a fill has just written, and in P2 it both
       hits and matches that fill buffer. Taken as a merge, it reaches P3 after
       the buffer's list has closed and has no list to join.
     - high
     - A tag hit in P2 wins over a fill buffer match (section 2.4, rule 1).
     - bench case 4. Pipeline model, HIT_BEFORE_BUFFER.
     - closed
   * - R18
     - Demand D merges into entry E in P3 in the cycle in which the last beat of
       E is accepted. The waiter list moves to the fill buffer without D, and D
       is never answered.
     - high
     - The merging waiter moves with the list (section 2.4, rule 2).
     - bench case 2. Pipeline model, RELEASE_TAKES_MERGE.
     - closed
   * - R19
     - The last beat of a prefetch of A is accepted in the cycle in which an
       acquire clears. The buffer that it completes is not discarded. Its fill
       writes A into the cache after the fence, and the acquire allocates a
       second entry for A.
     - high
     - The fence also discards that buffer (section 2.4, rule 3).
     - bench case 6. Pipeline model, FENCE_TAKES_RELEASE.
     - closed
   * - R20
     - Slot select takes the fill of a prefetched A in the cycle in which an
       acquire clears. The fill sets A valid after the clear, and a line
       fetched before the fence is cached after it.
     - high
     - No fill is selected in that cycle (section 2.4, rule 4).
     - bench case 7. Pipeline model, NO_FILL_AT_FENCE.
     - closed
   * - R21
     - D1 and D2 wait on one entry. The fill slot carries D1, and D2 is
       forwarded while D1 is still in P4, so D2 is answered first.
     - medium
     - Forwards start after the fill slot has left P5 (section 2.4, rule 5).
     - bench case 5. Pipeline model, FORWARD_AFTER_P5.
     - closed
   * - R22
     - ``core_req_ready`` counts the demands and fences in flight but not the
       probes. With two entries free, a probe in P3 and a demand in P2 take
       both, and an acquire accepted in that cycle finds no entry in P3.
     - high
     - Ready counts all demand, fence and probe slots up to P3 (section 2.4,
       rule 6).
     - bench case 3. Pipeline model, READY_COUNTS_PROBES.
     - closed
   * - R23
     - Forwards from a fill buffer use only P5 cycles that carry no slot
       response. An unbroken stream of hits to other lines can therefore hold
       a forward off without bound, and its requester waits with it.
     - low
     - A forward that has waited 15 cycles holds fills and demands off P1
       for one cycle, so P4 is free for it three cycles later (section 2.5).
     - bench run ``forward``
     - closed
   * - R24
     - The plan bounds the AND of each ready output with the reset by a
       ``set_max_delay``. The path from the reset pin passes the clear arc of
       the synchronizer flop, which the timer does not time, so such a bound
       matches no path and the exception check fails.
     - low
     - The ready outputs carry no exception. Their release edge is a clocked
       path inside the port budgets, and the assertion edge is tested in the
       bench.
     - reset runs of the bench (ready low from the moment the reset falls)
     - closed
   * - R25
     - Lines A (three merged waiters) and B (one) are ready to forward while
       hits arrive on each edge. Forwards always took the lowest-numbered
       buffer. Each turn went to A, and the waiter of B waited 71 cycles,
       against a stated bound of 19 per waiter.
     - medium
     - Buffers forward in the order in which they entered the forward state,
       and the bound counts the forwards ahead of a waiter (section 2.5).
     - bench run ``forward``, with two lines forwarding
     - closed
   * - R26
     - The bound was stated from internal events (forward state, fill slot
       past P5), and a bench that checks 19 cycles between responses at the
       ports fails at 20, because a granted forward takes two cycles to the
       port. Discarded lines, which have no fill slot, were not covered.
     - low
     - The bound is stated at the ports, from the previous response of the
       line, or from the last beat of a discarded line (*Glaze-PFC
       interface*, section 4).
     - bench run ``forward``
     - closed
   * - R27
     - The timing section still gave the -89.6 ps of signoff_1 on the path through
       the 57-way select to the fill buffer lines, which the change removes,
       and lacked the two paths that replace it.
     - low
     - The section names the two new paths and marks the old figure as that
       of signoff_1 (section 9).
     - run signoff_2, which measures the first path at -75.2 ps at SS
     - closed
   * - R28
     - CTRL is written with 0 and a write of PF_DEPTH is then under way.
       ``presetn`` falls after the core side has raised ``config_taken``,
       and ``clk`` stops until after the APB reset. The cleared acknowledge
       synchronizer lets the ``pclk`` side send the reset values at once, and
       ``config_taken``, still high from the aborted handshake, then ends the
       new one before the core has seen its request. The core keeps PF_EN at
       0 after ``clk`` runs again. A
       counter read returns the sample of the aborted read in the same way.
     - medium
     - Both acknowledge synchronizers are left out of the APB reset
       (section 7.1).
     - bench run ``reset_apb``, with ``clk`` stopped and running
     - closed
