Snoop pipeline and table updates
================================

A snoop is registered at the west pins, issues in S1, reads the presence and
exclusion macros at the end of S1, and is answered or forwarded from S4. The
outputs are registered, so a snoop at the pins in cycle 0 reaches the pins
again in cycle 5. Nothing after S1 stalls. Each slice's events are applied by
its own update pipeline beside its two presence banks, and every fill also
clears its line from the exclusion cache. This page describes how those two
streams share the macros, and how the pending window and the kill keep the
answers safe while tables are being written.

Stages
------

=====  =====  ===================================================  ===================
Stage  Cycle  Work                                                 Module
=====  =====  ===================================================  ===================
S0     0      Request at the pins, loaded into the head register   ``sf_ingress``
              or into the queue behind it.
S1     1      Issue from the head register. Range check. Row       ``sf_ingress``,
              address and enable to the 8 presence banks of bank   ``sf_range_table``
              PA[12] and to exclusion bank PA[6]. A
              configuration write updates its range register at
              the end of this cycle.
S2     2      Macro data. Partial-tag compare beside each          ``sf_presence``,
              presence macro, full-tag compare beside each         ``sf_exclusion``
              exclusion way, results registered.
S3     3      Target vector from presence hits and window page     ``sf_snoop_pipe``,
              matches. Exclusion hit unless a fill in the window   ``sf_event_queue``
              or on a fill channel matches the line.
S4     4      Answer into the answer queue, or take a tracker      ``sf_snoop_pipe``,
              entry (or a forward-queue slot) and load the slice   ``sf_tracker``
              snoop registers.
out    5      ``snp_rsp_*`` or ``slc<i>_snp_*`` at the pins.       ``sf_response``,
                                                                   ``sf_tracker``
=====  =====  ===================================================  ===================

Out-of-range snoops, configuration writes and reserved opcodes only need an
answer slot. Their answer is MISS, or ERROR for a reserved opcode. An
out-of-range snoop may still read the macros in S1 (see Issue), and S3 ignores
what it read.

Issue
-----

The snoop in S1 sits in the head register of ``sf_ingress``. A request is
loaded from the pins straight into the head register when nothing waits ahead
of it, so an uncontended snoop issues in the cycle after it was at the pins.
Otherwise it is written into a 7-entry queue behind the head, and the oldest
queue entry moves into the head register at the end of each cycle in which the
head issues. The head register and the queue hold 8 requests, one per credit.
We keep the head out of the queue so that the range compare and the issue
decision start at flops and not behind a pointer-selected mux of 48-bit
entries. The page number of the head is held twice, once beside the range table
for the compare and once for the macro row addresses, which are spread across
the block.

For example, if the head is held for two cycles while a snoop arrives in each,
the two arrivals wait in the queue. When the head issues, the first of them
moves into the head register and the second becomes the oldest queue entry.

The head issues unless one of these holds:

- it is an in-range snoop and an update has reserved its presence bank in any
  slice or its exclusion bank for this cycle, and it is not aged,
- it is an in-range snoop and the free tracker entries plus free forward-queue
  slots do not exceed the in-range snoops in S2 to S4,
- the answer queue count plus the snoops in S2 to S4 is 4 or more (the queue
  has 4 slots, and one is reserved for every snoop in S1 to S4).

Each issue returns one ``snp_req_credit``. The checks on bank reservations,
tracker room and answer slots come from flops in other units and settle before
the range hit, which enters only the last gate of the issue decision. The range
compare is the deep part of S1.

The macro enables and row addresses do not wait for the range compare at all,
because the compare followed by the fan-out to 24 macros does not fit in S1.
They take ``issue_read``, the issue of a snoop that has its banks and tracker
room, whether it is in range or not. The range hit only turns it into
``issue_lookup``, the lookup bit that travels with the snoop to S3, and there
the presence hits, page matches and exclusion hit count only for a snoop with
that bit. An out-of-range snoop that finds its banks free therefore reads them
and is still answered MISS. Its read takes a bank only in a cycle in which an
in-range snoop could have taken it, and it loses to an allocation write like
any snoop read, so it changes no table and delays no update. For example, an
out-of-range snoop of a page that slice 3 holds reads the row and sets slice
3's presence hit in S3, which is dropped because the snoop has no lookup bit.

Bank arbitration
----------------

Every presence bank and every exclusion bank has one port. The owner in each
cycle is decided as follows, highest first.

=====================  ===================================  ===================================
Priority               Presence bank (slice s, bank b)      Exclusion bank b
=====================  ===================================  ===================================
1                      Clearing after reset                 Clearing after reset
2                      Aged snoop that issues this cycle    Aged snoop that issues this cycle
3                      Update write (cycle e+2), reserved   Invalidation write, reserved
4                      Update read (cycle e), reserved      Invalidation read, reserved
5                      Snoop that issues this cycle         Allocation write, dropped if any
                                                            invalidation holds the bank
6                                                           Snoop that issues this cycle
=====================  ===================================  ===================================

Reservations are made one cycle ahead, so an update owns its cycle before the
snoop looks. A snoop that is not aged never issues into a reserved bank. An
aged snoop does, and the update whose access it takes is displaced (the
``displace_presence`` and ``displace_exclusion`` signals). An allocation is
never retried when it is dropped. A snoop whose exclusion read loses to an
allocation write in the same bank compares its line with the bypass register
(the set and tag just written) and treats every other way as a miss.

Aging
-----

The wait counter belongs to the head of the ingress queue and clears when the
head issues. It counts only the cycles in which the head is an in-range snoop
that would issue but for a bank reservation. After two such cycles the head is
aged. It then ignores reservations, and displaces the updates in its banks in
the cycle in which it actually issues, which still needs tracker room and an
answer slot. While it waits for those it takes no bank, and updates start as
usual. Because the next head starts counting from zero, two displacements are
at least three cycles apart.

The aged snoop takes write cycles as well as reads. A displaced write is
retried in the next cycle, and the younger events behind it read again (see
Presence update below). Leaving the writes to the updates would not bound the
wait. For example, let slice 1 evict and refill the snooped line in two
consecutive cycles and slice 0 do the same three cycles later, every six
cycles. Some bank that the snoop needs is then written in nearly every cycle,
and the reads started in the cycles between bring the next writes. Because
writes are displaced too, bank reservations hold a snoop at the head for at
most two cycles, and it issues in the first cycle after that in which it has
tracker room and an answer slot.

Presence update
---------------

Each slice applies its events in the order they were accepted, with three
stage registers (read, compute, write). An event reads its row in cycle e, the
new row is computed in e+1 from the macro data, and it is written in e+2. The
next event may read in e+1 and the one after it in e+2 if it is in the other
bank, so a bank takes one event every two cycles.

The computed row sits in the write stage for one cycle before it reaches the
macro. An event in the compute stage whose bank and row match the write stage
takes that row instead of the macro data. This is the only bypass needed: any
older event has already been written before the younger one read.

When an aged snoop displaces the write, the write is retried in the next
cycle, and the events in the compute and read stages are dropped and read
again, oldest first, so that they see the retried row. A displaced read is
simply read again. With displacements three cycles apart, a write is never
displaced twice in a row, so the slice always makes progress.

Rows hold two ways of {18-bit partial tag, 7-bit count} and a 14-bit overflow
count (bits: count 0 [6:0], tag 0 [24:7], count 1 [31:25], tag 1 [49:32],
overflow [63:50]). The partial tag is PA[38:21] XOR {9'b0, PA[47:39]}.

Exclusion invalidation and allocation
-------------------------------------

A fill's invalidation reads the four ways of its set, compares the tags in the
next cycle, and in the cycle after that writes zeros to every way whose tag
matched. A line can sit in two ways, because a snoop that lost its lookup to
an allocation may miss and allocate the same line again. Each bank runs one
invalidation at a time, so a bank takes one every three cycles and is free to
snoops in the compare cycle. A displaced read or write is retried in the next
cycle. The banks grant the slices round robin, each slice offering the oldest
fill in its queue that is not yet invalidated.

An allocation writes {1, PA[47:15]} into the first way that the snoop's own
lookup saw invalid, else into the bank's round-robin victim. A snoop that read
its ways through the bypass register has no valid bits, so it uses the
victim.

Pending window and kill
-----------------------

An event stays in its queue until the cycle after its last table write (its
presence write and, for a fill, its invalidation write). In S3 every snoop
compares its line with every valid fill in the eight queues (64 entries). A
page match adds the slice to the target vector. A line match, or a line match
with a fill in a fill channel register, kills an exclusion hit and sets the
snoop's kill bit, which stops its allocation. For example, a fill whose
presence write is in cycle w is not seen by a snoop that read the row in cycle
w-1, but that snoop is in S3 in cycle w+1, when the entry is still present.

From S4 until the allocation, the fill channel registers are compared with the
snoop every cycle:

- in S4, before the snoop enters the tracker or the forward queue,
- in each forward-queue entry, every cycle it waits; the entry moves into the
  tracker with its kill bit and that cycle's compare, so there is no gap,
- in each tracker entry, up to and including the cycle it is taken for
  completion,
- in the completion register, once more in the allocation cycle.

Compare bits
~~~~~~~~~~~~

The compares use part of the line address. The S3 window and channel compares
use PA[25:6] (the page part is PA[25:12]). The fill watch in S4, the forward
queue, the tracker and the completion register uses PA[19:6]. Two lines that
differ only above these bits can match falsely, and a false match only adds a
slice to a forward, turns an exclusion hit into a forward, or drops an
allocation. A true match always matches on a subset, so no fill is missed. The
watch runs on fewer bits because it holds 16 entries against 8 channels every
cycle. An entry watches about a hundred fills in a typical round trip, so with
14 bits fewer than one allocation in a hundred is dropped.

Tracker and responses
---------------------

A snoop to forward takes the lowest free tracker entry in S4 if the forward
queue is empty, otherwise it joins the forward queue (4 entries), whose head
takes the next free entry. At most one entry is allocated a cycle. The entry
index is the tag on ``slc<i>_snp_tag``. Slice answers clear the entry's pending
bits and are merged by maximum. Answers are registered at the pins before they
are matched, so an entry takes answers from its third cycle (the first being
the cycle in which its forward is at the slice pins), and an answer at the pins
in the cycle of the forward or the cycle before is ignored as an answer with no
snoop outstanding. A finished entry is moved, round robin, into the completion
register, which allocates in its first cycle if the merged status is MISS, the
kill bit is clear and no fill channel matches. An entry is free from the cycle
after it moves into the completion register, so its tag can be sent again
before its response leaves. The response port alternates between the answer
queue and the completion register when both are waiting, and an answer with an
empty queue goes straight to the port.

After reset
-----------

For 256 cycles after reset every macro is written with zeros, address by
address. In the cycle after the last write the credit counters are loaded with
8, so ``snp_req_credit`` and every ``slc<i>_evt_credit`` pulse in 8 consecutive
cycles. Inputs are ignored until then. Every unit has its own reset register,
and these registers are kept apart in synthesis.

Event credit bound
------------------

Every event credit returns within 270 cycles of the event being accepted (valid
at the pins), even with a snoop every cycle that keeps PA[6] and PA[12] fixed
and events on all slices. The invalidation is the long part:

1. The event is in its queue from cycle 2.
2. Aged displacements are at least 3 cycles apart. An invalidation uses its
   bank for 3 cycles, the next one is granted in the write cycle, and each
   displacement of a read or a write adds one cycle. Enumerating every pattern
   of displacements gives at most 5 cycles for one invalidation, 33 for 8 and
   261 for 65.
3. Between two grants to one slice, each of the other seven slices gets at
   most one grant in that bank. The event has at most 7 older entries in its
   queue, so at most 1 (in progress) + 8 + 7 x 8 = 65 invalidations come before
   or with its own. Its invalidation is written by cycle 2 + 261 = 263.
4. Its presence update is one of at most 8 in the slice and ends within about
   50 cycles, well before that.
5. Older entries finish no later, since both processes run in queue order, and
   at most one can finish in the same cycle. The entry is freed by cycle 265,
   and the credit counter and register put the pulse at the pins by cycle 267.

A random run with a snoop every cycle in one bank pair and events on all eight
slices saw at most 206 cycles.

Known limits
------------

Invalidations run one at a time per exclusion bank, so the whole block clears
at most two fills every three cycles. A sustained fill rate above that fills
the event queues and slows the credits, though it never stops them.
