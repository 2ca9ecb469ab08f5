==========================
Glaze-PFC interface
==========================

Glaze-PFC is the remote-load prefetch and return cache of one scale-up
endpoint. Cores send remote loads of one 64-byte line each, and the block
answers hits from a 16 KB, 4-way, 64-set read-only cache and fetches misses
and prefetched lines over a credited link. This document gives what is seen
at the ports and registers, in enough detail to verify the block from it.

1 Ports
=======

The block has the ports below. Each port name carries the prefix of its
interface. Directions are seen from the block.

.. table:: Ports

   ========================  =====  =====  =======  ===========================================
   Port                      Dir    Width  Clock    Function
   ========================  =====  =====  =======  ===========================================
   ``clk``                   in     1      --       core clock, 1.0 GHz
   ``rst_n``                 in     1      --       core reset, active low, asynchronous assert
   ``pclk``                  in     1      --       APB clock, 100 MHz
   ``presetn``               in     1      --       APB reset, active low, asynchronous assert
   ``core_req_valid``        in     1      clk      request valid
   ``core_req_ready``        out    1      clk      request ready
   ``core_req_addr``         in     40     clk      byte address, bits 5:0 ignored
   ``core_req_id``           in     8      clk      requester ID
   ``core_req_acquire``      in     1      clk      acquire fence flag
   ``core_rsp_valid``        out    1      clk      response valid
   ``core_rsp_ready``        in     1      clk      response ready
   ``core_rsp_data``         out    512    clk      line data, byte i on bits 8i+7 to 8i
   ``core_rsp_id``           out    8      clk      requester ID of the request answered
   ``link_req_valid``        out    1      clk      line read request, uses one credit
   ``link_req_addr``         out    34     clk      line address (byte address bits 39:6)
   ``link_req_tag``          out    6      clk      request tag, returned with the data
   ``link_req_credit``       in     1      clk      one credit returned in each cycle it is high
   ``link_rsp_valid``        in     1      clk      return beat valid
   ``link_rsp_ready``        out    1      clk      return beat ready
   ``link_rsp_tag``          in     6      clk      tag of the request being answered
   ``link_rsp_last``         in     1      clk      high on beat 1 of a line
   ``link_rsp_data``         in     256    clk      beat 0: bytes 0 to 31, beat 1: bytes 32 to 63
   ``apb_psel``              in     1      pclk     APB select
   ``apb_penable``           in     1      pclk     APB enable
   ``apb_pwrite``            in     1      pclk     APB write
   ``apb_paddr``             in     12     pclk     APB byte address
   ``apb_pwdata``            in     32     pclk     APB write data
   ``apb_prdata``            out    32     pclk     APB read data
   ``apb_pready``            out    1      pclk     APB ready, low for wait states
   ``apb_pslverr``           out    1      pclk     APB error
   ``scan_in``               in     16     --       scan chain inputs
   ``scan_out``              out    16     --       scan chain outputs, 0 while ``scan_en`` is 0
   ``scan_en``               in     1      --       scan shift enable, 0 in functional use
   ``test_mode``             in     1      --       test mode, 0 in functional use
   ========================  =====  =====  =======  ===========================================

A transfer on a valid/ready port takes place at a rising edge of its clock at
which both valid and ready are high. A valid that is high is held, with its
payload unchanged, until the transfer.

2 Clocks and resets
===================

``clk`` and ``pclk`` are asynchronous to each other. In functional use
``scan_en`` and ``test_mode`` are held at 0.

Each reset is asserted asynchronously and released inside the block through a
two-stage synchronizer of its clock. The minimum lengths in the table below
hold the reset across the clock edges, pipeline stages and handshakes that it
must clear. A core reset must also be seen in the APB domain, so that the APB
side can send its registers again.

.. table:: Reset lengths

   ===========  =========================  ==================================================================
   Reset        Minimum low time           Derivation
   ===========  =========================  ==================================================================
   ``rst_n``    40 ns (40 ``clk`` cycles)  3 ``clk`` and 2 ``pclk`` periods for the APB side to see it, 23 ns
   ``presetn``  30 ns (3 ``pclk`` cycles)  2 ``pclk`` edges to clear the synchronizer, 20 ns
   ===========  =========================  ==================================================================

While either reset is low, no port of its domain accepts a transfer.
``core_req_ready`` and ``link_rsp_ready`` are low from the moment ``rst_n``
falls, and ``apb_pready`` is low from the moment ``presetn`` falls.
``core_rsp_valid`` and ``link_req_valid`` are low from the first ``clk`` edge
after ``rst_n`` falls. A response or link request that is valid when ``rst_n``
falls can still be transferred at the first ``clk`` edge after the fall.

A core reset alone has these effects.

- All cache lines become invalid. The outstanding-line table, waiters, fill
  buffers, response queue, candidate queue and stream contexts are emptied,
  and the credit count and all counters become 0.
- Requests accepted before the reset get no response after that edge. The core
  must not wait for them.
- The link layer resets its side of both channels with ``rst_n``. No beat of a
  request sent before the reset then arrives after it, and no credit of the old
  count is returned again.
- The APB registers keep their values. The core uses the reset values of CTRL,
  PF_DEPTH and RESERVE until the APB side has sent its registers again, which
  it does by itself within 6 ``pclk`` cycles after ``rst_n`` rises. STATUS
  bit CORE_RESET reads 1 while the core is in reset, and counter reads then
  return 0.
- A configuration write that is waiting when the APB side sees the reset
  completes at once. A counter read that is waiting returns the sampled value
  if its sample had already been acknowledged, and 0 otherwise.

An APB reset alone returns CTRL, PF_DEPTH and RESERVE to their reset values.
The APB side sends these values to the core within 6 ``pclk`` cycles after
``presetn`` rises, or after ``clk`` starts again if ``clk`` is stopped then.
Core traffic goes on through the APB reset, with either the old or the new
values until they arrive. An update that the core side was already taking
when the reset began completes with the old values. Counters are not cleared.
A counter read that follows the reset returns a sample taken after the reset
began.

After ``rst_n`` rises, ``core_req_ready`` and ``link_rsp_ready`` go high on the
same ``clk`` edge, two or three edges later. A request can be sent in the first
cycle in which ``core_req_ready`` is high.

3 Core request port
===================

A request names one line by its byte address (bits 5:0 are ignored), the
requester ID and the acquire flag. Bits 4:0 of the ID select one of 32
requester contexts of the stream detector.

An ID must not be used for a new request while a request with the same ID is
outstanding, that is, from its request transfer to its response transfer. The
core therefore uses ID bits 7:5 to tell several loads of one context apart. The
block does not check this rule, and its responses are undefined if it is
broken.

``core_req_ready`` is registered. It is high only while the outstanding-line
table, the waiter table and the response queue each have room for all lookups
in flight plus one. The block can then be stalled, but it does not lose an
accepted request.

4 Core response port
====================

Each accepted request receives exactly one response, which carries its ID and
the whole line. ``core_rsp_valid`` stays high with the same data and ID until
``core_rsp_ready`` is high at a clock edge.

The hit latency is 6 cycles. A request that hits, accepted at edge n with the
block otherwise idle and ``core_rsp_ready`` high, is answered by a response
transfer at edge n+6. Hits accepted on consecutive edges are answered on
consecutive edges while ``core_rsp_ready`` stays high.

A request that merges into a line after its first waiter is answered by a
forward from the fill buffer. Hits to other lines cannot hold forwards off for
long. To bound the wait, the block holds one P1 slot from demands every 16
cycles while a forward waits. A stream of hits on consecutive edges then sees
one gap in its responses, and ``core_req_ready`` can fall for one cycle.

Lines are forwarded in the order in which their fills completed, and the
waiters of one line in request order. A written line's fill completes when its
fill slot carries its first response into the response queue, and a discarded
line's at its last beat, or when the acquire discards it if the line was still
waiting for its fill slot then. The bound below holds while
``core_rsp_ready`` stays high from the first response of the line on. Each
later response of the line then leaves at most 20 cycles after the one before
it, plus at most 19 cycles for each forward of an earlier line that is still
pending, plus one cycle for each response that was queued ahead of it when
``core_rsp_ready`` was last low. With ``core_rsp_ready`` high throughout and
one line with waiters, consecutive responses of that line are at most 20
cycles apart. A line that an acquire discarded takes no fill slot. The first
response of a line, written or discarded, leaves at most 24 cycles after its
last beat is accepted, on the same terms.

Responses to different lines may return in any order. Responses to requests
that wait on the same fetch of a line are returned in request order, and the
order is checked only among them. A hit and a request that merges into the fill
of the same line wait on no common fetch, and their order is free.
Requests to one line that are separated by an acquire wait on different
entries, and their order is free as well (section 7).

5 Link request channel
======================

A link request asks the remote endpoint for one line. It is sent in each cycle
in which ``link_req_valid`` is high, and uses one credit. There is no ready
signal.

- The credit count is 0 after each core reset. Each cycle in which
  ``link_req_credit`` is high adds one credit. The link layer does not return
  more than 63 credits in total without a request sent against them.
- After each core reset, the link layer returns its credits only from the first
  cycle in which ``link_rsp_ready`` is high. Credits returned from that cycle
  on are counted.
- ``link_req_tag`` names the outstanding-line entry (0 to 56), and the return
  carries it back. A tag is not reused until both beats of its line have been
  accepted.
- Requests are sent in the order in which their entries were allocated. A
  request allocated after the entry of an acquire is not sent before the
  request of that acquire. The link layer delivers requests to the remote
  endpoint in the order sent, which the acquire rule relies on.
- A line is not requested twice while a request for it is outstanding and no
  acquire has come between.

6 Link response channel
=======================

Each requested line returns as two transfers of 256 bits, beat 0 and then beat
1 with ``link_rsp_last`` high, both with the tag of the request. The two beats
of one line are not interleaved with another line, but the link may hold
``link_rsp_valid`` low between them. Lines may return in any order. Beat 0 may
arrive at any ``clk`` edge after the one at which its request was sent.

``link_rsp_ready`` is low while no fill buffer can take a new line, and can be
low between the beats of a line. At most one beat is accepted in each cycle.

7 Cache behaviour
=================

The address splits into tag (bits 39:12), set (bits 11:6) and line offset (bits
5:0). Each request is a lookup of its set in four ways.

Demand requests
    A hit returns the cached line. A miss merges into the outstanding line of
    the same address if there is one, or allocates a new entry and sends a link
    request. The returned line is written into the cache unless a fence has
    discarded it, and is forwarded to all requests waiting on it.

Replacement
    A fill goes to the lowest-numbered invalid way of its set, or else to the
    least recently used way. The order in which returned lines are written
    into the cache is free. A hit makes its way the most recently used, and so
    does a fill. A proposal of section 8 that hits leaves the LRU order
    unchanged. After a reset or a fence, all ways are invalid.

Acquire
    A request with ``core_req_acquire`` high is a fence. It invalidates all
    lines, marks all outstanding lines and fills in progress as discarded, and
    allocates a new entry for its line. It therefore always misses and sends a
    link request. A discarded line is still forwarded to the requests already
    waiting on it, but it is not written into the cache and no later request
    merges into it. Each request accepted after the acquire therefore sees a
    line fetched after the link request of the acquire. Lines of the cache and
    the outstanding entries are not separated by requester, and the fence
    covers all contexts. An acquire at the head of the request port goes
    ahead of returned lines that wait to be written, so those lines are
    discarded. Acquires count as misses and as fences, and do not train the
    stream detector.

8 Stream detector and prefetch
==============================

Each requester context (``core_req_id`` bits 4:0) holds the last line address
L (34 bits), a stride S (6 bits, signed, in lines), a confidence C (0 to 3) and
a depth D (0 to 15), the number of lines ahead already proposed. A context is
empty after a core reset. Each demand request that is not an acquire updates
its context, whether it hits, misses or merges. For line A, with the old values
of the context, the update is as follows.

1. If the context is empty, it becomes L = A, S = 0, C = 0, D = 0.
2. Otherwise, with delta = A - L (modulo 2 to the 34th):

   - If S is not 0 and delta equals S, then C becomes min(C + 1, 3) and D
     becomes max(D - 1, 0).
   - Otherwise S becomes delta when delta lies between -32 and 31 and is not
     0, and 0 in all other cases, and C and D become 0.

   L becomes A.
3. With the values that rules 1 and 2 give, if CTRL.PF_EN is 1, C is at least
   2, S is not 0 and D is below PF_DEPTH.DEPTH, the context proposes line
   A + S x (D + 1), modulo 2 to the 34th, and a second line A + S x (D + 2),
   also modulo 2 to the 34th, if D + 1 is also below DEPTH. D grows by the
   number of lines proposed. A proposal that finds the candidate queue full is
   dropped and does not count in D.

Proposals enter an 8-entry candidate queue, first in, first out, and are looked
up like requests when no fill or demand needs the pipeline. Clearing CTRL.PF_EN
drops the proposals still in the queue. A proposal that hits, or finds the line
outstanding, is dropped. Otherwise it allocates an entry and sends a link
request only if both conditions below hold, and is dropped if not.

- The free entries of the outstanding-line table exceed RESERVE.DEMAND, and
  also exceed the number of demand requests accepted and not yet allocated or
  merged.
- The credits on hand, less the requests waiting to be sent, exceed
  RESERVE.CREDIT.

These conditions are the least that the block requires. It also keeps an entry
for the request that the registered ``core_req_ready`` may admit at the next
edge. A proposal can therefore be dropped when the free entries exceed the
demand requests in flight by only one.

A prefetched line is written into the cache like any other. A line prefetched
and then requested costs three pipeline slots (proposal, fill and hit). A
prefetched stream therefore delivers at most 333 lines per 1,000 cycles.

9 Registers
===========

The registers are 32 bits wide, at the byte offsets in the table below, and are
accessed on the APB port. Unused bits read 0 and are ignored on writes.
Counters are 32 bits, count from 0 after each core reset and wrap. A request
is counted after its acceptance and before its response, a prefetch in the
cycle in which its link request is sent, and a fill when its line is written
into the cache.

.. table:: Register map

   ======  ==============  ======  ===========  ============================================
   Offset  Name            Access  Reset        Contents
   ======  ==============  ======  ===========  ============================================
   0x000   ID              RO      0x47504643   block identification
   0x004   CTRL            RW      0x00000001   bit 0 PF_EN, prefetch enable
   0x008   PF_DEPTH        RW      0x00000004   bits 3:0 DEPTH, most lines proposed ahead
   0x00C   RESERVE         RW      0x00000208   bits 6:0 DEMAND (entries), bits 13:8 CREDIT
   0x010   STATUS          RO      --           bit 0 CORE_RESET, core in reset
   0x020   HIT_COUNT       RO      0            demand requests that hit
   0x024   MISS_COUNT      RO      0            demand requests that missed, merges and acquires included
   0x028   MERGE_COUNT     RO      0            misses that merged into an outstanding line
   0x02C   PREFETCH_COUNT  RO      0            link requests sent for proposals
   0x030   FENCE_COUNT     RO      0            acquire requests
   0x034   FILL_COUNT      RO      0            lines written into the cache
   ======  ==============  ======  ===========  ============================================

An access holds ``apb_pready`` low for at most 8 ``pclk`` cycles if ``clk``
runs throughout it. A write to CTRL, PF_DEPTH or RESERVE and a counter read
need the core side, so while ``clk`` is stopped they wait until it runs again,
and they then complete within 11 ``pclk`` cycles after ``clk`` starts. A
transfer whose setup phase falls while ``presetn`` or its synchronizer still
holds the APB side in reset waits until ``apb_pready`` can rise, and those
cycles are not counted in this limit.

A write to CTRL, PF_DEPTH or RESERVE holds ``apb_pready`` low until the new
value is in use in the core clock domain. Lookups that enter the pipeline after
the write completes use the new value. While the core is in reset, the write
completes without waiting, and the value is sent after the reset.

A counter read holds ``apb_pready`` low while the counters are sampled in the
core clock domain. All six counters are sampled on one ``clk`` edge between the
start and the end of the read. While STATUS.CORE_RESET is 1, a counter read
completes without wait states and returns 0. Reads of the other registers have
no wait states.

An access to any other offset, and a write to a read-only register, completes
with ``apb_pslverr`` high. Such a read returns 0 and such a write changes
nothing.

10 Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table:: Outcomes of concurrent requests

   =====================================================  =====================================================
   Case                                                   Outcome
   =====================================================  =====================================================
   two misses to one line in consecutive cycles           One link request. The second merges, and the
                                                          responses are in request order.
   demand miss and proposal to one line, either order     One link request. The proposal is dropped, or the
                                                          demand merges into the prefetch entry.
   miss to a line in the cycle its last beat is accepted  No second link request. Answered from that fill
                                                          after the earlier waiters.
   miss to a line in the cycles after its fill            Merges into the fill until the fill has written the
                                                          cache, and hits from then on.
   acquire with fills in flight, in fill buffers or in    Earlier waiters get the old lines, and no old line
   the pipeline                                           is written into the cache. Later requests miss or
                                                          merge into the entry of the acquire.
   acquire to a line that another request waits on        Two entries. Both are answered, and their order is
                                                          free.
   hit and a merge into the fill of the same line         Both are answered, and their order is free.
   two acquires back to back                              Each fences, and the second discards the entry of
                                                          the first.
   hit in the cycle a fill replaces its way               The hit returns the old line if it entered the
                                                          pipeline before the fill, and otherwise the new one.
   APB write during traffic                               Lookups already in the pipeline use either value,
                                                          and later lookups use the new one.
   counter read during a core reset                       Returns 0 without wait states.
   credits in the first cycles after reset                Counted from the first cycle in which
                                                          ``link_rsp_ready`` is high.
   ``core_rsp_ready`` low during a fill burst             Responses wait in the queue. Fills that cannot reserve
                                                          a queue entry hold their fill buffer, and the link is
                                                          held off through ``link_rsp_ready``.
   =====================================================  =====================================================

11 Test mode
============

With ``test_mode`` at 1 the reset synchronizers are bypassed and both resets
act directly. ``core_req_ready`` and ``link_rsp_ready`` then rise with
``rst_n``. With ``scan_en`` at 1 the flip-flops shift from ``scan_in`` to
``scan_out`` in 16 chains, clocked by ``clk`` and ``pclk`` together. Clock
gates are open while ``scan_en`` is 1.
