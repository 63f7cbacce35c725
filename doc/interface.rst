Apiary-SF interface
===================

Apiary-SF sits between the CPU home agent and the eight L2 slices of the GPU.
The home agent sends snoops and configuration writes on the snoop request
channel and receives exactly one response for each of them. The filter answers
a snoop itself when no slice can hold the line, and otherwise forwards it to the
slices that may hold it and merges their answers. The slices report every line
they fill or evict on their event channels, which is how the filter knows what
they hold.

Everything runs on ``clk``. Every output is driven from a flop, and every
channel input is registered at the pins. A transfer happens in a cycle in which
its valid is high at a rising edge of ``clk``.

Ports
-----

The port names and widths are those of the ``apiary_sf`` module. The eight
slice groups repeat with ``<i>`` from 0 to 7. They are placed on the east edge
in slice order, slice 0 at the north.

.. list-table::
   :header-rows: 1
   :widths: 8 30 6 6 50

   * - Edge
     - Port
     - Dir
     - Width
     - Use
   * - West
     - ``snp_req_valid``
     - in
     - 1
     - Request valid
   * - West
     - ``snp_req_op``
     - in
     - 3
     - Opcode
   * - West
     - ``snp_req_id``
     - in
     - 12
     - Request ID, returned with the response
   * - West
     - ``snp_req_addr``
     - in
     - 48
     - Physical address, or register number and value of a configuration write
   * - West
     - ``snp_req_credit``
     - out
     - 1
     - One request credit returned
   * - West
     - ``snp_rsp_valid``
     - out
     - 1
     - Response valid
   * - West
     - ``snp_rsp_id``
     - out
     - 12
     - ID of the request answered
   * - West
     - ``snp_rsp_status``
     - out
     - 2
     - Status
   * - East
     - ``slc<i>_snp_valid``
     - out
     - 1
     - Forwarded snoop valid
   * - East
     - ``slc<i>_snp_op``
     - out
     - 2
     - Snoop opcode, ``snp_req_op[1:0]``
   * - East
     - ``slc<i>_snp_tag``
     - out
     - 5
     - Tracker entry index
   * - East
     - ``slc<i>_snp_addr[47:6]``
     - out
     - 42
     - Line address
   * - East
     - ``slc<i>_rsp_valid``
     - in
     - 1
     - Slice response valid
   * - East
     - ``slc<i>_rsp_tag``
     - in
     - 5
     - Tag of the snoop answered
   * - East
     - ``slc<i>_rsp_status``
     - in
     - 2
     - Status
   * - East
     - ``slc<i>_evt_valid``
     - in
     - 1
     - Event valid
   * - East
     - ``slc<i>_evt_op``
     - in
     - 2
     - Event opcode
   * - East
     - ``slc<i>_evt_addr[47:6]``
     - in
     - 42
     - Line address
   * - East
     - ``slc<i>_evt_credit``
     - out
     - 1
     - One event credit returned
   * - South
     - ``clk``
     - in
     - 1
     - Fabric clock, and the scan shift clock in test
   * - South
     - ``rst_n``
     - in
     - 1
     - Reset, low active, asynchronous at the pin
   * - South
     - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional mode
   * - South
     - ``test_mode``
     - in
     - 1
     - Static test mode, low in functional mode
   * - South
     - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - South
     - ``scan_out``
     - out
     - 16
     - Scan chain outputs, tied low in the RTL

This makes 80 pins on the west edge, 104 per slice or 832 on the east edge,
and 36 on the south edge. Every input bit is used.

Snoop requests
--------------

A request is accepted in a cycle in which ``snp_req_valid`` is high. The home
agent may send only when it holds a credit (see `Credits`_).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - ``snp_req_op``
     - Request
     - Handling
   * - ``3'b000``
     - Snoop shared
     - Screened, then answered or forwarded
   * - ``3'b001``
     - Snoop clean
     - Screened, then answered or forwarded
   * - ``3'b010``
     - Snoop unique
     - Screened, then answered or forwarded
   * - ``3'b011``
     - Snoop make-invalid
     - Screened, then answered or forwarded
   * - ``3'b100``
     - Configuration write
     - Written, then acknowledged with MISS
   * - ``3'b101`` to ``3'b111``
     - Reserved
     - Answered with ERROR, nothing changes

A snoop names the line ``snp_req_addr[47:6]``. Bits 5:0 are ignored for a
snoop, and the filter treats the four snoop opcodes alike apart from passing
the opcode on. A snoop is screened in this order:

1. A snoop outside every shared range is answered MISS, whatever the tables hold.
2. An in-range snoop whose line hits in the exclusion cache, with no fill of
   that line pending, is answered MISS.
3. An in-range snoop is answered MISS when no slice has a matching or
   saturated presence row for its page and no slice has a fill of that page
   pending.
4. Any other snoop is forwarded to every slice whose presence row matches its
   page, whose row is saturated, or which has a fill of that page pending.

The presence rows, the partial tag and the saturation rule are given in the
block specification (*Apiary-SF specification*, section Addresses and tables).
A forwarded snoop can reach slices that do not hold the line, because partial
tags alias and saturated sets forward everything. It never misses a slice that
holds the line (see `Ordering`_).

Configuration registers
-----------------------

A configuration write carries the register number in ``snp_req_addr[5:0]`` and
the value in ``snp_req_addr[47:12]``, a 36-bit page number. Bits 11:6 are
ignored. The registers can only be written.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Register
     - Name
     - Reset value
     - Meaning
   * - 2k, k = 0 to 15
     - base k
     - ``36'hF_FFFF_FFFF``
     - First page of shared range k
   * - 2k+1, k = 0 to 15
     - limit k
     - ``36'h0``
     - Last page of shared range k
   * - 32 to 63
     - reserved
     - none
     - Write ignored, still acknowledged

A snoop is in range when ``base_k <= snp_req_addr[47:12] <= limit_k`` for some
k. Both bounds are inclusive, and a pair with base above limit matches nothing,
so after reset every snoop is out of range until the ranges are written. For
example, base 0 = ``36'h0_0008_0000`` and limit 0 = ``36'h0_0008_00FF`` share
the 1 MB from ``48'h0000_8000_0000`` to ``48'h0000_800F_FFFF``.

A configuration write is acknowledged with status MISS and its own ID. It
passes down the snoop pipeline in order, so every snoop accepted after it sees
the new value and every snoop accepted before it sees the old one. A range is
written as two registers, and snoops accepted between the two writes see the
pair half written. Starting from the reset values, writing the limit first
keeps the pair empty until its base is written.

Snoop responses
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Status
     - Name
     - Meaning
   * - ``2'b00``
     - MISS
     - Line not held, or configuration write done
   * - ``2'b01``
     - CLEAN
     - Held clean
   * - ``2'b10``
     - DIRTY
     - Held dirty, and the slice supplied the data
   * - ``2'b11``
     - ERROR
     - Reserved opcode, or a slice answered ERROR

The response rules are:

* Every accepted request gets exactly one response, carrying its
  ``snp_req_id`` on ``snp_rsp_id``.
* Responses leave in any order and at most one a cycle. The filter does not
  require IDs to be unique, and two requests with the same ID can be answered
  in either order.
* A forwarded snoop is answered with the numeric maximum of the statuses of the
  slices it was forwarded to. For example, MISS from slice 2 and CLEAN from
  slice 5 give CLEAN, and any ERROR gives ERROR.
* Out-of-range snoops, exclusion hits and presence misses are answered MISS
  without forwarding.
* When every slice a snoop was forwarded to answered MISS, and no fill of the
  line was accepted from the snoop's acceptance to its allocation, the line is
  allocated in the exclusion cache. The allocation is dropped when it meets an
  invalidation in its exclusion bank, and it can be replaced later, so a
  repeated snoop of the line may be forwarded again. When no fill of a line in
  the same exclusion bank is pending from the allocating snoop's acceptance
  until the lookup, no other line is allocated in the set, and no allocation is
  written to the bank in the lookup cycle, a snoop of the line accepted 8 or
  more cycles after the response of the allocating snoop hits the allocation.
  An allocation of another line in the same bank can take the lookup cycle,
  and the snoop is then forwarded.

Slice channels
--------------

Forwarded snoops
~~~~~~~~~~~~~~~~

A snoop forwarded to several slices is driven to all of them in the same cycle
with the same tag, ``slc<i>_snp_op = snp_req_op[1:0]`` and
``slc<i>_snp_addr = snp_req_addr[47:6]``. The tag is the tracker entry index,
from 0 to ``TRACKER_ENTRIES - 1`` (the parameter is 16 to 32, and 16 in this
revision). A tag is not reused until every slice it was sent to has answered.
There is no backpressure. A slice must accept a forwarded snoop in every cycle,
so its snoop queue must hold ``TRACKER_ENTRIES`` snoops.

Slice responses
~~~~~~~~~~~~~~~

A slice answers each forwarded snoop exactly once, with its tag on
``slc<i>_rsp_tag``, at the earliest in the cycle after the snoop was valid at
its pins. It may answer its snoops in any order. The filter accepts a response
in every cycle.

Events
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - ``slc<i>_evt_op``
     - Event
     - Effect
   * - ``2'b00``
     - Fill
     - Counts the line in the slice's presence table and invalidates the line
       in the exclusion cache
   * - ``2'b01``
     - Evict
     - Removes the line from the count
   * - ``2'b10``, ``2'b11``
     - Reserved
     - Dropped, with no table change, and its credit is returned

Events of one slice are applied in the order they were accepted. Events of
different slices update different presence tables and are not ordered against
each other.

Credits
-------

``snp_req_credit`` and each ``slc<i>_evt_credit`` return one credit in every
cycle in which they are high. A credit returned in cycle c can be used by the
sender from cycle c+1. The senders start with zero credits at reset. When the
table clearing after reset ends, the filter returns 8 credits on every channel
as 8 consecutive pulses, all channels together. Each accepted request or event
uses one credit, so a sender never holds more than 8 on one channel.

A snoop request's credit is returned when it issues from the ingress queue. A
snoop that issues in the cycle after its acceptance has its credit at the pins
three cycles after acceptance (in cycle 3 for a snoop at the pins in cycle 0),
so a home agent that uses credits at once can send a snoop every cycle with 8
credits.

An event's credit is returned when its presence update and its exclusion
invalidation are both written and it has left the pending window. Every event
credit returns within 270 cycles of the event's acceptance, whatever the snoop
and event traffic, including a snoop every cycle that keeps ``PA[6]`` and
``PA[12]`` fixed while all eight slices send fills. The invalidations are the
long part, because each exclusion bank runs one at a time and an aged snoop can
displace one access in every three cycles. The bound is derived in the
pipeline specification (*Snoop pipeline and table updates*, section Event
credit bound). A sustained fill rate above two fills every three cycles for
the whole block fills the event queues and slows the credits, but never stops
them.

Ordering
--------

The filter keeps coherence by one contract. A snoop accepted in cycle t
accounts for every event accepted up to and including cycle t. A fill of the
snoop's line accepted in any cycle from t until the snoop's exclusion
allocation kills that allocation, including while the snoop waits in the
forward queue for a tracker entry, unless the filter has finished with the
fill by the cycle after the snoop issues. Such a fill is counted in the
presence row that the snoop reads, so the snoop reaches the filling slice, and
that slice's answer from the line stops the allocation while it holds the
line. Together with the system rules below, this
means that an in-range snoop is always forwarded to every slice that holds its
line, and that a line filled by any slice is never afterwards answered from the
exclusion cache while the slice holds it.

Seen at the pins, a fill of the line accepted in any cycle from t up to and
including the cycle in which the snoop's last slice answer is valid kills
the snoop's allocation, unless the fill's credit was at the pins no later than
the cycle after the snoop's own request credit, or came in the unbroken run of
credits that follows reset, where returned credits can queue behind the first
eight. For a later fill the allocation may or may not be
made. If it is made, the fill's own invalidation removes it, and a snoop
accepted in or after the fill's cycle does not hit it.

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Fill of a line accepted before cycle t, with no evict of it by that
       slice accepted up to cycle t, and a snoop of the line accepted in
       cycle t
     - The snoop is not answered from the exclusion cache. When in range it is
       forwarded to that slice, unless the slice evicts the line before the
       forward.
   * - Snoop and fill of the same line accepted in the same cycle t
     - The snoop is not answered from the exclusion cache. It makes no
       allocation, unless the fill's credit came early enough for the
       exception above and the slice evicted the line before answering. When
       in range it is forwarded to the filling slice, unless
       the slice evicts the line before the forward.
   * - Fill of the snoop's line accepted in cycle t+1, t+2 or any later cycle
       up to the snoop's last slice answer
     - Whether the filling slice is targeted, and whether the snoop is answered
       from the exclusion cache, is free. The snoop makes no allocation,
       unless the fill's credit came early enough for the exception above and
       the slice evicted the line before answering.
   * - Fill after the snoop's last slice answer
     - The allocation may be made and is then invalidated by the fill. The
       order is free.
   * - Two events of one slice on one presence row in consecutive cycles
     - Applied in order of acceptance. The second sees the first's result, and
       a snoop accepted after both sees both.
   * - Events of different slices on the same line or page
     - Independent, and the order is free.
   * - Allocation and an invalidation in one exclusion bank in one cycle
     - The invalidation goes ahead and the allocation is dropped for good.
       Seen at the pins, the line is forwarded again on its next snoop.
   * - Allocation write and a snoop's exclusion lookup in one bank in one cycle
     - The allocation is written. The snoop takes the written way when the set
       matches and otherwise treats the lookup as a miss, which at worst costs
       a forward.
   * - Snoop and an update wanting the same bank
     - The update goes first, but bank reservations hold a snoop at the head
       of the ingress queue for at most two cycles. The snoop then issues in
       the first cycle in which the tracker and the answer queue have room for
       it, and the update reads and writes in its banks in that cycle are
       retried one cycle later. The answer is the same either way.
   * - S4 answers and tracker completions waiting for the response port
     - The port takes them in turn, and their order is free. A completion's
       response is at the pins within 2 x ``TRACKER_ENTRIES`` + 3 cycles of
       its last slice answer.
   * - Configuration write followed by a snoop
     - The snoop sees the new value. Its response may leave before the
       acknowledgement.
   * - Evict of a line accepted before the snoop
     - Whether the slice is still targeted is free for a snoop accepted before
       the evict's credit returns, because a stale count only forwards more.
   * - Evict of the line accepted after the snoop, before it is forwarded
     - Whether that slice is targeted is free.
   * - Evict of a line while a snoop of it is forwarded
     - The snoop's targets are already fixed. The slice answers from its own
       state, and if every slice answers MISS the line is allocated unless a
       fill kills it. For a dirty line see the write-back rule below.

System rules
------------

The filter relies on these integration requirements. A bench that breaks them
will see coherence errors that are not faults of the filter.

* A slice reports a fill and sees it accepted (credit consumed, event valid at
  the pins) before it returns the read's completion to the home agent.
* A slice whose fill of a line was accepted before a forwarded snoop of that
  line is valid at its pins answers that snoop from the line (CLEAN or DIRTY)
  while it holds it, even when the read that brought the line has not yet
  completed. For a fill accepted in or after that cycle it may answer MISS.
* The home agent does not snoop a line while an earlier transaction on the same
  line is open.
* A slice sends the evict event of a dirty line only after the home agent has
  acknowledged the write-back, and answers snoops to that line from its
  write-back buffer until then.
* A slice sends one fill for every line it allocates and one evict for every
  line it drops, whatever the cause (replacement, or a snoop unique or
  make-invalid). It sends nothing for a line it already holds, and it holds at
  most 8,192 lines.
* A slice accepts every forwarded snoop and answers each exactly once. Its
  snoop queue holds ``TRACKER_ENTRIES`` snoops.
* The home agent accepts a response in every cycle.
* The channel partners are reset with the filter and start with zero credits.

Throughput and latency
----------------------

The filter screens one snoop a cycle when no update holds a bank that the snoop
needs and the snoop needs no tracker entry. Snoops that need no tracker entry
keep this rate while every tracker entry is busy, as long as the forward queue
is empty. Forwarded snoops are limited to ``TRACKER_ENTRIES`` per slice round
trip. For example, with 16 entries and a round trip of 40 cycles from forward
to completion, 0.4 forwarded snoops a cycle can be sustained.

A snoop valid at the pins in cycle 0 is answered (``snp_rsp_valid``) or
forwarded (``slc<i>_snp_valid``) at the pins in cycle 5, when it does not wait
in the ingress queue, finds a free tracker entry if it needs one, and its
answer does not wait for the response port.

The testbench reports two figures.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Definition
   * - ``screen_rate_pct``
     - 100 times the snoops screened divided by the cycles, counted as the
       cycles with
       ``snp_rsp_valid`` high over a window of at least 2,000 consecutive
       cycles, in which a snoop is offered every cycle, no event is accepted
       or pending, and no snoop needs a tracker entry. The window starts with
       the first response of the phase. The specification requires 100.
   * - ``latency_cycles``
     - The largest number of cycles from ``snp_req_valid`` at the pins to
       ``snp_rsp_valid`` or ``slc<i>_snp_valid`` at the pins, over uncontended
       snoops. The specification requires at most 5.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Handling
   * - Reserved request opcode (``3'b101`` to ``3'b111``)
     - Answered ERROR through the normal pipeline, with its ID. Nothing
       changes.
   * - Configuration write to register 32 to 63
     - Acknowledged MISS. No range changes.
   * - Reserved event opcode (``2'b1x``)
     - Dropped with no table change. Its credit is returned.
   * - Slice response whose tag has no snoop outstanding to that slice
       (including a second answer to one snoop)
     - Ignored.
   * - Slice answers ERROR
     - Merged as the maximum, so the home agent sees ERROR.
   * - Evict with nothing to decrement (no matching way and a zero overflow
       count)
     - Dropped. Its credit is returned.
   * - Request or event sent without a credit
     - Protocol error. The outcome is undefined.
   * - Valid inputs during reset or the table clearing
     - Ignored.

Reset
-----

``rst_n`` is asynchronous at the pin and goes through a two-flop synchronizer
and a registered fan-out before it reaches the logic, where every flop is reset
synchronously. It must be held low for at least 4 ``clk`` cycles with the
clock running: two for the synchronizer, one for the fan-out, and one for the
flops themselves. The outputs follow the old traffic for up to 3 cycles after
``rst_n`` falls and are low from then on. Transfers in those 3 cycles are lost
with the rest.

Reset clears every flop, so the ingress and event queues, the pipeline, the
forward queue, the tracker and the response queues are emptied, and the range
registers take their reset values. Requests that were accepted get no response,
and slice answers to tags sent before the reset are ignored. After ``rst_n``
rises the filter writes every row of its 24 SRAM macros to zero, which takes
256 cycles. All presence counts then read zero and all exclusion entries are
invalid. The filter therefore knows of no line after a reset, and the slices
must be empty too. This is why the filter has no reset of its own and shares
the fabric reset with the home agent and the slices.

From the moment reset takes effect until the clearing ends, every valid and
credit output is low and every input is ignored. The first credit pulse comes
between 257 and 264 cycles after the first rising edge of ``clk`` at which
``rst_n`` is high. A request or event sent in the first cycle after the first
credit pulse is accepted and handled normally. A new reset during the clearing
starts it again.

With ``test_mode`` high the synchronizer is bypassed and the reset comes
straight from the pin. ``test_mode`` and ``scan_en`` are low in functional
operation. Scan is inserted in layout, so ``scan_out`` is tied low in the RTL.
