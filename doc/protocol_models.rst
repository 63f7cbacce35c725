Protocol models
===============

The filter keeps three kinds of state that a snoop reads before it is written: the presence rows, the exclusion cache and the pending-invalidation window. Two Murphi models check the rules that keep this state coherent with the slices. The channel model follows the messages between the home agent, the filter and two slices on one line, with every step of the filter taken as one atomic action. The pipeline model runs the filter clock by clock, with its tables, queues and bank arbitration, against one slice. Both are checked with rumur. The rules that the models made us decide are part of the specification, and every counterexample below is a directed test for the testbench.

Running the models
------------------

``make model`` at the top runs ``make -C model``. For each model, rumur generates a checker (four threads), ``cc -O2 -mcx16`` builds it under ``build/model/``, and the run fails on any error, on a run that reports no result, or on a run longer than 300 s. ``make -C model counterexamples`` puts each earlier rule back into a copy of its model and checks that the copy fails with the expected message. The traces are left in ``build/model/*.trace``. Neither target is part of CI.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Wall time
   * - ``channels.m``
     - 2,949,742
     - 16,985,003
     - 42 s
   * - ``pipeline.m``
     - 4,491,164
     - 20,535,710
     - 74 s

Every state of both models passes every property. The state counts do not depend on the machine. The times were measured on the shared 15-core build machine.

Channel model
-------------

The home agent sends shared and unique snoops of line X. It takes reads and write-backs of X from the slices at any time, but sends a snoop only when no read of X is open, and never a second snoop while one is open. This is exactly the system rule, and nothing stronger: a read may start and finish while a snoop is open. A read is granted shared or modified data and is open until the slice returns its completion acknowledgement.

Each slice reads X, reports its fill, sees it accepted and then returns the completion acknowledgement. It drops a clean line and owes an evict, or writes back a dirty line through its write-back buffer, answers snoops from that buffer, and reports the evict after the write-back acknowledgement. A unique snoop removes the line and the slice owes an evict. Events need credits (two per slice) and are accepted when sent.

The filter keeps a presence count per slice, an event queue per slice (the window), one exclusion entry for X and one tracker entry. Screening a snoop is one step: a slice is a target when its count is non-zero or a fill is in its queue, and an exclusion hit counts only when no fill of X is in any queue. The tracker entry takes a kill bit from the queues and is killed by every fill accepted while it is open. After the last answer the response is sent, and the allocation is a separate later step, so a new read and fill of X can come between the two.

The model leaves out the clean and make-invalid snoops, configuration writes, reserved opcodes, the ERROR status, out-of-range snoops, aliasing, saturation, a second line and all timing. A message that its receiver does not expect (a response with no snoop open, an acknowledgement with no read or write-back, an answer with no snoop outstanding, an evict with nothing to decrement, a second credit return, an event without a credit, a full channel) stops the run with an error.

.. list-table:: Channel model properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Data
     - A slice that held dirty data when the snoop was sent, and has not given it to the home agent since, is among the snoop's targets. A response other than DIRTY finds no such slice.
   * - Ownership
     - Every slice that held the line (cache or write-back buffer) when the snoop was sent and still holds it is a target. A MISS answer or an exclusion hit is therefore an error while such a slice exists.
   * - Order
     - The presence count or a queued fill covers every line whose fill was reported. Events are applied in acceptance order, and the unexpected messages above are errors.
   * - Deadlock
     - Liveness: from every state, a state with no snoop open and a state with every event credit returned can be reached.

Pipeline model
--------------

Lines X and Y share one exclusion set and one presence row (their pages P and Q differ only in the tag bits). Line Z stands for a stream of other lines in the same presence and exclusion banks that no slice ever holds, so a snoop of Z is always answered at S4. The home agent sends X, Y and Z snoops with its credits, at most one open snoop per line. The slice fills and evicts X and Y with its credits and answers forwarded snoops after any delay.

.. list-table:: Model sizes
   :header-rows: 1

   * - Structure
     - Design
     - Model
   * - Slices
     - 8
     - 1
   * - Ingress queue (snoop credits)
     - 8
     - 2
   * - Event queue per slice (event credits)
     - 8
     - 2
   * - Tracker entries
     - 16
     - 1
   * - Forward queue
     - 4
     - 2
   * - Answer queue slots
     - reserved for S1 to S4
     - 2
   * - Completion queue
     - TRACKER_ENTRIES
     - 1
   * - Exclusion ways in the set
     - 4
     - 2
   * - Presence row
     - 2 ways and an overflow count
     - 1 way and an overflow count, so that two pages saturate it

A snoop valid at the pins in cycle 0 is in the ingress queue in cycle 1 and issues at the earliest in cycle 1 (S1), when its presence and exclusion macros take the address. S2 compares, S3 merges with the window and kills an exclusion hit, and S4 answers or forwards, so the result is at the pins in cycle 5. The issue rules, the aging, the tracker and forward-queue accounting, the answer-slot reservation, the read-compute-write update with its bypass, the window, the kill compares, the bypass register, the invalidation of every matching way and the dropped allocation are those of the plan and its decisions, with the details fixed in the rules below.

The model leaves out the range table, configuration writes, out-of-range snoops, address aliasing, the count limit of 127 (the limit is 1 here, which no single line reaches), more than one slice, and the ERROR status. With one slice, the forward-queue fill watch and the S4 window kill never change an outcome: removing either leaves every property true. They matter only when a slice that is not a target fills the line between S3 and the allocation, so the testbench must cover them with two slices. Removing the tracker's fill watch or the S3 kill of an exclusion hit does give a counterexample. The model also lets a second exclusion invalidation read a bank while the first is comparing, which the RTL never does (it runs one invalidation a bank at a time). An event can therefore wait longer in the RTL than in the model, so the model's event-credit bound is not a bound on the RTL. The RTL's bound is the interface specification's, checked by the testbench.

.. list-table:: Pipeline model properties
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership and data
     - At S4, a slice that held the line when the snoop was at the pins (fills in that cycle included) and still holds it is a target of a forwarded snoop.
   * - Order
     - Whenever the event queue is empty, the row counts every held line exactly once and finds it. Events update the row in acceptance order.
   * - Event-credit bound
     - An event valid at the pins in cycle c frees its entry by the end of cycle c+7, so its credit is at the pins by cycle c+8. Uncontended it is at the pins in cycle c+5.
   * - Bank hold bound
     - The head snoop is held only by bank reservations for at most 2 cycles.
   * - Deadlock
     - While no slice answer is owed, some snoop moves (issues, advances, leaves the port, enters the tracker or completes) within 4 cycles.

These bounds are those of the model's sizes. The design's event-credit bound, with eight entries per slice and eight slices sharing an exclusion bank, has to be derived for the interface specification and is not covered here.

Rules fixed by the models
-------------------------

The plan left the following open. Each is now a rule of the specification.

1. A slice whose fill of a line was accepted before a forwarded snoop of that line is valid at its pins answers that snoop from the line (CLEAN or DIRTY), even if the snoop was sent before its read. It may answer MISS for a fill accepted later, because the tracker entry watches the fill channels from S4. This is an integration requirement.
2. A snoop's presence and exclusion macros are accessed in its issue cycle. A presence update reads in cycle e, computes in e+1 (taking the row being written in e+1 by bypass) and writes in e+2. An exclusion invalidation reads the ways in cycle i, compares in i+1 and writes in i+2, clearing every way that matched in the read. A second update may read in e+1.
3. An event valid at the pins in cycle c is in every window compare from cycle c+1 and may start its reads in c+1. Its entry frees at the end of the cycle after its last write (presence or invalidation). Entries free in acceptance order, so a finished entry behind an unfinished one stays, and stays in the compares. The credit is high in the cycle after the entry frees.
4. An update and the head snoop that want the same bank in the same cycle contend, and the update wins unless the snoop is aged. The wait count starts at zero when a snoop reaches the head, and the snoop is aged after two cycles held only by bank reservations. An aged snoop issues in the first cycle in which the tracker and the answer queue have room for it, and in that cycle it takes its banks from every update access, reads and writes alike. A displaced write is retried in the next cycle, and a younger update of the same engine in its compute cycle reads again. While the snoop waits for the tracker or an answer slot it takes no bank.
5. Finished tracker entries move round robin into one completion register, so with several finished together an entry can wait many cycles after its last slice answer is taken. An entry frees at the end of the cycle in which it moves into the completion register, and its allocation is made in the next cycle, which is at the latest the cycle before its response is at the pins. It writes the first way that the snoop's own lookup found invalid, else the bank's round-robin way, which advances when used. A snoop whose lookup was displaced uses the round-robin way. The allocation is dropped when an invalidation reads or writes the bank in that cycle, or when a fill of the line is in a fill channel register in that cycle.
6. A displaced lookup sees only the written way, through the bypass register, when the set matches. Every other way counts as a miss.
7. An S4 answer or a completion is loaded into the response register in its own cycle when its queue is empty and the port takes it. When both queues have work they take the port in turn.

Counterexamples
---------------

Each case gives the failing sequence at the pins. Cycle numbers count from the first valid input, and a decision made at S4 in cycle d is at the output pins in cycle d+1. The cycle offsets come from the model's pipeline and may differ by a cycle in the RTL, so each test sweeps the offset of the colliding event over a few cycles on either side.

Dirty evict before the write-back acknowledgement (channel model, ``EVICT_AFTER_ACK``)
   Slice 0 holds X modified. The home agent sends a snoop of X. Slice 0 starts the write-back of X and reports the evict on ``slc0_evt`` at once. The evict is applied before the snoop is screened, the count is zero, and the snoop is answered MISS while the only current copy is in the write-back buffer. With the rule, the evict waits for the write-back acknowledgement, the snoop is forwarded to slice 0, and slice 0 answers DIRTY from its buffer. The slices of ``+test=random`` follow the rule and evict dirty lines in this window.

Slice answers MISS after its fill (channel model, ``HIT_AFTER_FILL``)
   The home agent sends a snoop of X while no slice holds X. Slice 0 then reads X, and its fill is accepted, applied and retired while the snoop still waits in the ingress queue. The snoop reads the new row and is forwarded to slice 0, which answers MISS because it has not yet returned its completion acknowledgement. Every slice missed and no fill is in the window from S4 on, so X is allocated. The next snoop of X hits the exclusion entry and is answered MISS while slice 0 holds X. Rule 1 forbids the MISS answer. The test fills every tracker entry so that a snoop waits at the head, fills X on slice 0 meanwhile, and checks that slice 0 is a target, no allocation is made after its CLEAN answer, and the next snoop of X is forwarded. This is ``+test=fill_race``, whose slices hold a line from the fill's acceptance.

Event leaves the window at its write (pipeline model, ``OLD_WINDOW``)
   In cycle 0 a snoop of X and a fill of X on ``slc0_evt`` are valid together. The update reads the row in cycle 1, so the snoop waits, issues in cycle 2 and reads the old row. The update writes in cycle 3. The S3 compare is in cycle 4, when the fill must still be in the window. The filter must forward the snoop (``slc0_snp_valid`` in cycle 6). With the earlier rule the fill has left, and ``snp_rsp_valid`` with MISS appears in cycle 6. The same timing with X already in the exclusion cache checks the kill of an exclusion hit. Both are in ``+test=fill_race``, which sweeps the fill from three cycles before the snoop to well after it.

One matching way cleared (pipeline model, ``OLD_ONE_WAY``)
   X and Y share an exclusion set. A snoop of X and a fill of X (cycle 0) are followed by an evict of X (cycle 4). The snoop is forwarded, slice 0 answers MISS (cycle 6) and X is allocated in way 0 in cycle 7, in which slice 0 fills X again. A snoop of X (cycle 8) hits way 0 before the invalidation clears it, is killed by the window and forwarded. Slice 0 evicts X (cycle 13) and answers MISS (cycle 14), and X is allocated in way 1 (cycle 15). Slice 0 fills and evicts Y (cycles 10 and 16) while Y is snooped (cycle 11), so Y is counted in the overflow and the set is saturated. Y's allocation is written to way 0 in cycle 18, the cycle in which a snoop of X (cycle 17) issues. Its lookup is displaced, the bypass shows Y in way 0, and way 1 counts as a miss. The saturated set forwards it, slice 0 answers MISS (cycle 22), and X is allocated again in way 0 (cycle 23), while slice 0 fills X in the same cycle. X is now in ways 0 and 1. The invalidation reads in cycle 24 and writes in cycle 25. The next snoop of X (cycle 26) must be forwarded to slice 0 (``slc0_snp_valid`` in cycle 31). If only way 0 was cleared, it hits way 1 and is answered MISS in cycle 31. ``+test=exclusion_dup`` builds the double entry both ways, by a response that leaves before its allocation and by a displaced lookup.

Invalidations only in free cycles (pipeline model, ``OLD_FREE_CYCLES``)
   A snoop of X and a fill of X are valid in cycle 0. From then on the home agent sends a snoop of Y or Z each time ``snp_req_credit`` returns a credit, all with the same PA[6] and PA[12]. The fill's presence update is done by cycle 3, but a snoop is always waiting at the head, so the invalidation never starts and the fill's credit never returns. The check is that ``slc0_evt_credit`` returns the credit within the bound that the interface specification states (``+test=event_starve``).

Aging counted from arrival (pipeline model, ``OLD_AGING``)
   A snoop of X (cycle 0) and a fill of X (cycle 1) are followed by a snoop of Y (cycle 3). Both are forwarded and slice 0 does not answer, so the tracker and forward queue are full and every further snoop is held for them. Z snoops follow on every returned credit. Slice 0 evicts X in cycle 6. Every snoop at the head is at least two cycles old, so with the earlier rule it claims its banks in every cycle although it cannot issue, and the evict's presence update never starts. In the design the test holds back every slice answer until the tracker and forward queue are full, streams snoops to one bank pair, sends events, and checks their credits against the bound (``+test=event_starve``, full-tracker phase).

Aged snoop behind writes (pipeline model, ``OLD_WRITE_KEPT``, two slices)
   Both slices hold X, and a snoop of X is valid in cycle 1. From cycle 6 on, slice 1 evicts and refills X in two consecutive cycles and slice 0 does the same three cycles later, every six cycles. Under the earlier rule 4 a write cycle always belonged to its update, so an aged snoop issued only in a cycle with no write in its banks. Some bank that the snoop needs then has a write in nearly every cycle, and the reads that start in the other cycles bring the next writes, so the snoop never issues. The model finds it held past 4 cycles, and with the bounds raised it is still waiting after 20. With one slice the wait stays bounded but grows with the event credits, to 4 cycles with two credits and 10 with four. Under the present rule the aged snoop takes the write cycle, and with two slices and snoops of X only the model passes with the snoop held for at most 2 cycles (23,546,777 states, 19 minutes). The RTL follows the present rule (``displace_presence`` and ``displace_exclusion`` also stop the write in the displaced bank). ``+test=two_slice_starve`` drives the pattern in all four bank pairs, at several phases and spacings of the two slices, and checks each snoop's wait at the head.
