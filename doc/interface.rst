Interface of rtp_top
====================

The block takes DMA read requests from eight queue-engine ports, grants each
admitted read a PCIe tag on the grant port, and takes the completion headers
of those reads back on the completion port. A configuration stream sets the
per-function quotas, token buckets and port weights. Every port is
synchronous to ``clk`` except ``ref_clk`` and the two resets.

Throughput is one request granted and one completion accepted in every
cycle. Byte counts are in bytes, credits are 64-byte units of the host's
completion buffer, and token and rate values carry four fraction bits
(1/16 byte).

Parameters
----------

================ ======== ============================================================
Parameter        Default  Meaning
================ ======== ============================================================
``TAGS``         512      PCIe tags in use, 384 to 512 in steps of 4
``DRAIN_CYCLES`` 4096     quiet completion cycles required after ``rst_n`` before the first grant
================ ======== ============================================================

The completion buffer is fixed at ``CREDITS`` = 2048 credits of 64 bytes
(128 KB), a constant of the design rather than a parameter.

Ports
-----

All ports lie on the north edge, in this order from west to east.

===================== ===== ===== =============================================
Port                  Dir   Width Function
===================== ===== ===== =============================================
``req<i>_valid``      in    1     request valid, port i (0 to 7)
``req<i>_data``       in    112   request, see `Request`_
``req<i>_ready``      out   1     request accepted when valid and ready are high
``cfg_req_valid``     in    1     configuration request beat valid
``cfg_req_last``      in    1     last beat of a configuration request packet
``cfg_req_data``      in    64    configuration request beat
``cfg_req_ready``     out   1     configuration request beat accepted
``cfg_rsp_valid``     out   1     configuration response beat valid
``cfg_rsp_last``      out   1     last beat of a configuration response packet
``cfg_rsp_data``      out   64    configuration response beat
``cfg_rsp_ready``     in    1     configuration response beat accepted
``clk``               in    1     core clock, 1.0 GHz
``ref_clk``           in    1     time reference, 156.25 MHz, asynchronous to ``clk``
``rst_n``             in    1     core reset, active low, asynchronous assertion
``ref_rst_n``         in    1     time-reference reset, active low, asynchronous assertion
``scan_en``           in    1     scan shift enable
``test_mode``         in    1     scan test mode, holds clock gates open
``scan_in``           in    16    scan chain inputs (chains 0 to 14 on ``clk``, 15 on ``ref_clk``)
``scan_out``          out   16    scan chain outputs
``cpl_valid``         in    1     completion header valid
``cpl_hdr``           in    48    completion header, see `Completion header`_
``cpl_ready``         out   1     completion header accepted when valid and ready are high
``cpl_ret_valid``     out   1     completion return valid (no backpressure)
``cpl_ret_data``      out   50    completion return, see `Completion return`_
``gnt_valid``         out   1     grant valid (no backpressure)
``gnt_data``          out   94    grant, see `Grant`_
===================== ===== ===== =============================================

The valid/ready ports follow the usual rule. A transfer takes place on a
rising edge of ``clk`` at which valid and ready are both high. Once valid is
high, the sender holds valid and data until the transfer. Ready may rise and
fall at any time.

Request
~~~~~~~

========= ======= =====================================================
Bits      Field   Meaning
========= ======= =====================================================
[111:104] func    function, 0 to 3 physical functions, 4 to 255 virtual
[103:93]  queue   queue number, returned with each completion
[92:29]   addr    host address
[28:16]   len     length in bytes, 1 to 4096
[15:0]    stag    source tag, returned with each completion
========= ======= =====================================================

A request with a length of 0 or above 4096 is accepted, discarded and
counted (counter 2 of the status table). It takes no arbiter turn and no
deficit charge, and it never reaches admission.

A request needs ``(len + 63) / 64`` credits (1 to 64) and ``len * 16``
tokens.

Grant
~~~~~

======= ======= ================================
Bits    Field   Meaning
======= ======= ================================
[93:81] len     length in bytes, as requested
[80:17] addr    host address, as requested
[16:9]  func    function
[8:0]   tag     PCIe tag, 0 to ``TAGS`` - 1
======= ======= ================================

``gnt_valid`` is high for one cycle per grant. A tag is never granted again
while it is outstanding.

Completion header
~~~~~~~~~~~~~~~~~

======= ======= ==============================================================
Bits    Field   Meaning
======= ======= ==============================================================
[47:26]         reserved, ignored
[25:23] status  completion status, 0 successful, any other value unsuccessful
[22:10] bytes   payload length in bytes, 0 to 4096
[9:0]   tag     tag of the read
======= ======= ==============================================================

Completion return
~~~~~~~~~~~~~~~~~

======= ======= ====================================================
Bits    Field   Meaning
======= ======= ====================================================
[49]    error   completion was unsuccessful or carried no valid tag
[48]    last    the read is complete and its tag is free
[47:35] bytes   payload length of this completion
[34:19] stag    source tag of the read
[18:8]  queue   queue of the read
[7:0]   func    function of the read
======= ======= ====================================================

Every accepted completion header gives exactly one completion return, four
cycles after it is accepted, in the order of acceptance. The return of a
header accepted at rising edge n is valid in the cycle that follows rising
edge n + 4.

Configuration packets
---------------------

A request packet is one header beat, followed by one data beat for a write.
``cfg_req_last`` marks the final beat. Each request packet gives exactly one
response packet, in order: a header beat, followed by one data beat for a
successful read, with ``cfg_rsp_last`` on the final beat.
``cfg_req_ready`` stays low from the last beat of a request packet until the
last beat of its response is taken.

Request header beat:

======= =========== ==================================================
Bits    Field       Meaning
======= =========== ==================================================
[63:60] opcode      1 read, 2 write
[59:56] table       table number, see `Tables`_
[55:48]             must be zero
[47:32] id          transaction identifier, returned in the response
[31:16]             must be zero
[15:0]  index       row of the table
======= =========== ==================================================

Response header beat:

======= =========== ==================================================
Bits    Field       Meaning
======= =========== ==================================================
[63:60] opcode      as in the request
[59:56] table       as in the request
[55:48] status      see below
[47:32] id          as in the request
[31:16]             zero
[15:0]  index       as in the request
======= =========== ==================================================

====== ============================================================================
Status Meaning
====== ============================================================================
0      done; a read's data beat follows
1      malformed: unknown opcode or table, index out of range, a must-be-zero
       bit set, or the wrong number of beats
2      value refused, see the table's rules
3      refused because the function has credits or tags outstanding
4      the table is read-only
====== ============================================================================

A refused write changes nothing. A data beat with a must-be-zero bit set is
refused with status 1.

Tables
------

====== ========= ========= =========================================================
Table  Name      Index     Data beat
====== ========= ========= =========================================================
0      quota     function  [7:0] reserved tags, [19:8] reserved credits,
                           [31:20] shared cap in credits, [63:32] must be zero
1      bucket    function  [15:0] rate in 1/16 byte per tick, [24:16] burst in 64-byte
                           units, [25] borrow enable, [63:26] must be zero
2      weight    port      [15:0] weight in bytes, [63:16] must be zero
3      pool      0         [19:0] borrow pool cap in 1/16 byte, [63:20] must be zero
3      pool      1         read-only: [11:0] free shared credits, [25:16] free shared
                           tags, [63:32] shared credit capacity
4      counters  0 to 2    read-only, [31:0]: 0 completions dropped after ``rst_n``,
                           1 completions with a tag that is not outstanding,
                           2 requests with a bad length; each saturates
====== ========= ========= =========================================================

Values after ``rst_n``:

========= ====================================================================
Table     Value
========= ====================================================================
quota     no reserved tags or credits, shared cap 2048
bucket    rate 0xFFFF, burst 511 units (32,704 bytes), borrowing off, full
weight    4096 for every port
pool      borrow pool cap 0, borrow pool empty
counters  zero
========= ====================================================================

Rules for writes
~~~~~~~~~~~~~~~~

A write request is checked in the order below, and the first rule that
applies gives the status. Every refusal of the block is listed here.

===== ====== ===========================================================
Order Status Rule
===== ====== ===========================================================
1     1      the packet is malformed (its header or beat count)
2     4      the row is read-only (table 3 row 1, table 4), whatever the
             data beat holds
2     1      a must-be-zero bit of the data beat is set
3     2      quota: reserved credits plus shared cap is below 64
3     2      bucket: the rate is 0, or the burst is below 64 units
             (4096 bytes)
3     2      weight: the weight is below 4096
4     3      quota: the function has credits or tags outstanding
5     2      quota: an increase of reserved credits or tags exceeds the
             shared credits or tags free at that moment, counted after
             the releases that take effect in the same cycle
5     2      quota: the total of all reservations would leave a shared
             capacity below 321 credits or below one tag
===== ====== ===========================================================

Rules 4 and 5 are checked when the write reaches admission, against the
counts of that cycle. A packet that rules 1 to 3 refuse takes no admission
slot. The shared credit capacity is ``CREDITS`` minus the
sum of reserved credits, and the shared tag capacity is ``TAGS`` minus the
sum of reserved tags. The floor of 321 credits keeps a 64-credit draw
possible under the first change order, which lets a function past its
reservation draw only while more than 256 shared credits remain free after
the draw.

An accepted write takes effect as follows.

====== =====================================================================
Table  Effect
====== =====================================================================
quota  Applied in the write's admission slot. The shared free counts change
       by the opposite of the change in reservation. Every admission
       decision after that slot uses the new values, including replays of
       requests deferred before it.
bucket Applied in the write's admission slot. The bucket is first refilled
       at its old rate and burst up to the current tick, then the new
       values are stored. Tokens above a lowered burst pass to the borrow
       pool at the next refill.
weight Applied to the arbiter from the next cycle. The port's deficit is
       kept, and the new weight counts from its next gain.
pool   Row 0 applies from the next admission decision. A pool content
       above a lowered cap is cut to the cap.
====== =====================================================================

A read returns the value in force in its admission slot. A bucket read
returns the configured rate, burst and borrow enable, not the tokens.

Timing and throughput
---------------------

Every figure below is in ``clk`` cycles and holds at any ``clk`` frequency.
Rising edge n is the edge at which the transfer named in the row takes
place.

=========================================== ==============================================
Event at edge n                             Result
=========================================== ==============================================
request accepted, no contention             ``gnt_valid`` high in the cycle after edge n + 7
                                            (latency 7 cycles)
completion header accepted                  return valid in the cycle after edge n + 4
completion header accepted                  its released credits and tag count are
                                            available to a grant valid in the cycle after
                                            edge n + 5 or later
configuration request packet completed      response follows in order, after the write
                                            has taken effect or the read was made
=========================================== ==============================================

No contention means that no other port is waiting, no scrubber or
configuration operation takes the admission slot, the function has no
deferred requests, and the request passes admission on its first attempt.

A tag freed by a completion header accepted at edge n can itself be granted
again at the earliest by a grant valid in the cycle after edge n + 7, two
cycles after its released credits and tag count are available.

The block grants at most one request and accepts at most one completion in
each cycle, and can sustain both rates together. A scrubber operation takes
one admission slot every 16 ticks of ``ref_clk`` (819 cycles at 1 GHz), and
each configuration operation on tables 0, 1 and 3 takes five slots (its
own and four empty ones behind it). No other slot is lost while requests
wait, so between configuration operations the sustained grant rate is at
least 0.998 of the cycles. ``cpl_ready`` stays high from the end of initialization
until the next ``rst_n``. ``gnt_valid`` and ``cpl_ret_valid`` have no
backpressure, so the hub must take one grant and one return in every cycle.

Each port owns 16 slots of the deferred store. A slot is held from the
cycle in which the arbiter chooses the port's request until that request is
granted. A port whose 16 slots are held is not chosen, and its two-entry
skid buffer then fills and ``req<i>_ready`` falls. Other ports are not
affected.

Ordering
--------

- Grants of one function follow the order in which the arbiter chose its
  requests. Requests of one function on one port are therefore granted in
  the order they were accepted. Requests of one function on different
  ports can be granted in either order relative to each other.
- Requests of different functions, on one port or on several, can be
  granted in any order, because one can be deferred while another passes.
- Completion returns follow the order in which their headers were accepted.
- Configuration responses follow the order of the request packets.
- Which free tag a grant receives is free. It is below ``TAGS`` and not
  outstanding.

Tag life
--------

A tag is outstanding from the rising edge that samples its ``gnt_valid``
until the rising edge that accepts the completion that ends it. A
completion ends its tag when its status is unsuccessful, or when its bytes
reach or exceed the bytes still outstanding on the tag. Its return then
has ``last`` set, and ``error`` as well for an unsuccessful status. A
completion accepted at the edge that samples the grant finds its tag
outstanding.

A completion whose tag is not outstanding when its header is accepted
changes no state. This covers a tag at or above ``TAGS``, a tag that was
never granted, a tag granted but not yet sampled on the grant port, and a
tag whose ending completion was accepted earlier, even while its release is
still in the pipeline. Such a completion gives one return with ``last`` and
``error`` set, ``bytes`` as in the header and ``func``, ``queue`` and
``stag`` zero, and it is counted in counter 1. After ``rst_n``, every
completion accepted at an edge before the one that samples the first new
grant is handled the same way but counted in counter 0 instead.

Requests that meet
------------------

The table gives the outcome wherever two operations can meet on one
function, tag, SRAM row or pool in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - requests of one function on two ports in one cycle
     - The arbiter takes one head per cycle by its own rule. Which of the
       two goes first is free, and each is then decided after the other.
   * - back-to-back requests of one function
     - Each request is decided with the tokens, stamp and counts left by
       every earlier decision, granted or not, and a refill interval is
       counted once. The outcome equals that of deciding them one at a
       time.
   * - grant and completion of one function in one cycle
     - The release counts in the decision made at the same edge, both in
       the function's in-use counts and in the shared pools. A release is
       counted exactly once.
   * - release and shared draw in one cycle
     - The draw may use credits and tags released at that edge.
   * - configuration write and request of one function
     - The request is decided with the old values if it reaches admission
       before the write's slot, and with the new ones otherwise. For a
       request in flight while the write is made, either is allowed. A
       request accepted after the response header is sent uses the new
       values.
   * - completion and allocation in one tag-context bank
     - The allocation takes a tag in another bank. If no other bank has a
       free tag that can be taken in that cycle, the request is tried
       again at once, so the grant only comes later.
   * - two completions of one tag in successive cycles
     - The second sees the bytes outstanding and credits left by the
       first.
   * - completion on a tag that is free or in flight
     - See `Tag life`_: no state change, one return with ``last`` and
       ``error`` set.
   * - weight write and arbitration in one cycle
     - The choice in that cycle uses the old weight.

A request that is tried again is deferred like any other, keeps its place
among the requests of its function, and is replayed as soon as any tag is
free, so the order of `Ordering`_ still holds.

Resets
------

Each reset is asserted asynchronously and released synchronously in its
own domain. No port accepts a transfer while the logic behind it is in
reset or initialization.

=============== ================================================================
Reset alone     Effect
=============== ================================================================
``rst_n``       Clears the core state. Every ready, ``gnt_valid``,
                ``cpl_ret_valid`` and ``cfg_rsp_valid`` is low while it is
                asserted. Grants, returns and responses in flight are lost,
                so a header accepted in the four cycles before the reset gets
                no return. After release, every row of every table is written
                with its reset value in 128 cycles. ``cpl_ready`` and
                ``cfg_req_ready`` rise between 128 and 136 cycles after the
                first rising edge at which ``rst_n`` is high. The request
                ports stay not ready until the completion port has then been
                quiet (no header accepted) for ``DRAIN_CYCLES`` consecutive
                cycles, and are ready within 4 cycles after that.
                Completions accepted at an edge before the one that samples
                the first new grant are dropped as in `Tag life`_ and counted
                in counter 0. A pulse of any length gives this whole sequence.
``ref_rst_n``   Clears only the running flag of the time reference, never its
                Gray count. No port changes. Token refill and the scrubber
                pause while the flag is clear, and buckets keep their tokens
                and stamps. After release, refill resumes from the next tick
                that the core observes, and the paused interval adds no
                tokens. Grants continue while tokens last, and requests short
                of tokens wait in the deferred store.
=============== ================================================================

``rst_n`` also restarts the time reference. After release the tick count is
zero, tick 1 comes on the 11th rising edge of ``ref_clk`` at which ``rst_n``
is high (64 to 70.4 ns after release), and a tick follows every 8 edges
after that. ``rst_n`` reaches ``ref_clk`` through a separate synchronizer,
and a release close to a ``ref_clk`` edge can delay every tick by one period.

Integration limits
------------------

- Drain interval. ``DRAIN_CYCLES`` is 4,096 cycles by default, twice the
  host's 2 us read latency at 1 GHz. After ``rst_n``, every completion of a
  read granted before the reset must reach the completion port before the
  port has been quiet for ``DRAIN_CYCLES`` cycles. A completion that comes
  later is taken for a new read and can be routed to the wrong function.
  Raise the parameter if the host can take longer than half the interval.
- Clock ratio. ``clk`` must run at 40 MHz or faster while ``ref_clk`` runs
  at 156.25 MHz, so that every value of the tick count stays stable for two
  ``clk`` cycles at the synchronizer.
- Backpressure. The hub must hold a completion header while ``cpl_ready`` is
  low, and must take every grant and completion return in the cycle it is
  valid.
