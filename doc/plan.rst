Apiary-SF specification
=======================

Apiary-SF is the snoop filter at the coherent port of the GPU. The CPU home
agent snoops the GPU for lines that CPU requests may need, and most of those
lines are not in any of the GPU's eight L2 slices. The filter answers such
snoops itself and passes on only those that a slice may hold, so the slices see
a small part of the CPU's snoop traffic.

A snoop arrives on the west edge and is checked against sixteen shared ranges,
an exclusion cache of lines that every slice recently missed, and one presence
table per slice. It is then either answered at once or forwarded to the slices
that may hold its line, whose answers are merged into one response. The slices
report every line they fill or evict on eight event channels on the east edge,
and those events keep the presence tables and the exclusion cache up to date.
What is seen at the pins is specified in the interface specification
(*Apiary-SF interface*).

The block is one flat level, ``apiary_sf``, in ASAP7 with about 48,000 placed
cells and 24 SRAM macros. It runs at 900 MHz (1.111 ns), and a timing ECO on the
routed database takes it to 937.5 MHz (1.0667 ns). We keep it flat because that
size is well within one OpenROAD run and a flat database is what the ECO edits.
There is one functional clock, so the reset input is the only crossing.

Addresses and tables
--------------------

Lines are 64 bytes and pages 4 KB, so the line address is ``PA[47:6]`` and the
page number ``PA[47:12]``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 12 28

   * - Structure
     - Macros
     - Bank
     - Row
     - Stored tag
   * - Presence table, one per slice
     - 2 x ``fakeram_256x64``
     - ``PA[12]``
     - ``PA[20:13]``
     - 18-bit partial page tag
   * - Exclusion cache
     - 8 x ``fakeram7_256x34``, 2 banks of 4 ways
     - ``PA[6]``
     - ``PA[14:7]``
     - Full tag ``PA[47:15]``

Presence rows
~~~~~~~~~~~~~

A presence row holds two ways and an overflow count.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - way 0 count
     - Lines of the slice counted in way 0
   * - 24:7
     - way 0 tag
     - Partial page tag
   * - 31:25
     - way 1 count
     - Lines of the slice counted in way 1
   * - 49:32
     - way 1 tag
     - Partial page tag
   * - 63:50
     - overflow
     - Lines of the set counted in no way

The 27 page bits above the row index are folded into the partial tag as
``tag = PA[38:21] ^ {9'b0, PA[47:39]}``. Pages that fold to the same tag share
a way and its count, which only costs extra forwarded snoops. A way is valid
while its count is non-zero, and the set is saturated while its overflow count
is non-zero.

Events of one slice are applied to its table in the order they were accepted:

* A fill that matches a valid way whose count is below 127 increments that
  count. A fill that matches no valid way allocates a free way (way 0 first)
  with count 1, but only while the overflow count is zero. Any other fill
  increments the overflow count.
* An evict that matches a valid way decrements that count, and otherwise
  decrements the overflow count. An evict with nothing to decrement is a slice
  protocol error and is dropped.

Because a saturated set never allocates, every line of the set is counted
exactly once, either in a way whose tag matches the line's or in the overflow
count. A line counted in the overflow count while its way is full may later be
taken off the way instead, which keeps the total right. A saturated set forwards
every snoop of its pages to the slice until the overflow count drains to zero.
A slice holds at most 8,192 lines, so the 14-bit overflow count cannot wrap.
The testbench checks this invariant against its model over long random event
streams.

Exclusion rows
~~~~~~~~~~~~~~

An exclusion way is 34 bits, with the valid bit in bit 33 and the tag
``PA[47:15]`` in bits 32:0. The four ways of a bank are four macros read
together. An allocation takes an invalid way (way 0 first) or else the bank's
round-robin way, which starts at way 0 after reset and advances when used. The
cache holds 2,048 lines.

Snoop pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Stage
     - Cycle
     - Work
   * - S0
     - 0
     - Request registered at the west pins and written to the ingress queue (8
       entries, one per credit)
   * - S1
     - 1
     - Issue, range check, and row addresses to the 8 presence banks and the
       exclusion bank that the snoop needs
   * - S2
     - 2
     - Macros read, tags compared beside each macro
   * - S3
     - 3
     - Target vector from the presence results, pending fills and saturation,
       and the exclusion hit with its kill
   * - S4
     - 4
     - Answer, or forward with a tracker entry, or wait in the 4-entry forward
       queue

The outputs are registered, so a snoop valid at the pins in cycle 0 is answered
or forwarded at the pins in cycle 5, which is the latency limit, and no stage
can be added. Nothing after S1 stalls. The issue stage holds a snoop at the head
of the ingress queue when an update has reserved one of its banks, when the
tracker and forward queue could not take every in-range snoop already in flight
plus this one, or when the answer queue has no unreserved slot. Out-of-range
snoops and configuration writes wait for neither banks nor tracker entries.
The macro enables are decided without the range compare, so an out-of-range
snoop that issues with its banks free and tracker room reads the macros like an
in-range one. Its result is discarded in S3, and the read changes no table and
delays no update. The cycle-by-cycle operation, the hold rules and the bypasses
are given in the pipeline specification (*Snoop pipeline and table updates*,
sections Stages to Aging).

Updates have priority on a bank. A snoop held at the head of the queue counts
its wait only in cycles in which a bank reservation is the sole reason for the
hold. Once it has counted two such cycles it may displace updates from its
banks, and only in a cycle in which it actually issues, so neither side
starves. The count is kept only at the head because a backlog would otherwise
make every snoop aged.

The filter screens one snoop a cycle when no update holds a bank that it needs
and it needs no tracker entry. Forwarded snoops are limited to
``TRACKER_ENTRIES`` per slice round trip.

Events and the pending window
-----------------------------

Each slice channel feeds its own 8-entry event queue, one entry per credit. A
fill needs a presence update in its slice's table and an invalidation in its
line's exclusion bank, and an evict needs only the presence update. The entry
stays in the queue until both are written, and its credit is then returned.
The entries of the eight queues and the update pipelines form the pending
window.

A presence update is a read-modify-write on the slice's bank: read in cycle e,
new row computed in e+1, written in e+2. An event to the same row in the next
cycle gets the computed row by bypass. An exclusion invalidation is reserved
like a presence update. It reads the four ways of the set and clears the valid
bit of every way whose tag matches, because a line can sit in two ways (see
below).

A snoop accepted in cycle t must account for every event accepted up to and
including cycle t. Fills not yet written when the snoop reads the table are
found in S3 by comparing the snoop's page with the fills in the slice's queue
and update pipeline, and a match puts the slice in the target vector. An event
stays in every compare until one cycle after the last table write that it
causes, because a snoop that read the row in the cycle of the write is compared
one cycle later. Evicts are not compared, because a stale count only forwards
more.

Every event credit returns within a bound that is stated in the interface
specification (section Credits) and derived in the pipeline specification,
even under a snoop every cycle that keeps ``PA[6]`` and ``PA[12]`` fixed.

Exclusion kill
--------------

The exclusion cache may answer for a line only while no slice holds it, so
every fill of the line cancels a hit and any allocation in progress. The
decision is made in one fixed cycle against the eight fill channel registers of
that cycle and the pending window:

* A snoop's exclusion hit in S3 is ignored if its line matches any fill in the
  window or on a fill channel in that cycle.
* A snoop to be forwarded takes a kill bit at S4 from any matching fill in the
  window. While it waits in the forward queue it watches the fill channels
  every cycle, and it is copied into its tracker entry with no gap. The entry
  keeps watching until it allocates or completes.
* A tracker entry whose slices all answered MISS allocates its line unless its
  kill bit is set. The fill channels are compared once more in the allocation
  cycle.

Compares in the window and the fill watch may use a subset of the line address
bits. A false match only costs a forwarded snoop or a lost allocation, while a
missed match breaks coherence.

In one exclusion bank an invalidation's read and write have priority over an
allocation, and an allocation that collides with either is dropped and never
retried. An allocation write has priority over a snoop's lookup read. A snoop
whose lookup read is displaced treats its exclusion result as a miss, except
that it takes the written way from the bypass register when the set matches.
That miss can send the snoop to the slices again and, if they all miss,
allocate the line a second time in another way, which is why an invalidation
clears every matching way.

The kill relies on the system rules given in the interface specification: a
slice has its fill accepted before it completes the read, and the home agent
does not snoop a line while an earlier transaction on it is open. Under these
rules a snoop sees every fill that the home agent ordered before it. The kill
covers every fill from the snoop's acceptance to its allocation, except one
whose event entry is freed by the cycle after the snoop issues, which the S3
compare no longer sees. Its presence write came before the snoop's read, so
the snoop reaches the filling slice, and that slice's answer from the line
stops the allocation while it holds the line.

Tracker and responses
---------------------

``TRACKER_ENTRIES`` is the sizing parameter, 16 to 32, and is set to 16, the
value that trial synthesis chose as the nearest to the planned cell count. An
entry holds the line address, ID, opcode, target and pending masks, the merged
slice answer and the kill bit. Its index is the 5-bit tag sent to the slices,
which answer with it in any order. Each slice must accept every forwarded
snoop, so its snoop queue holds ``TRACKER_ENTRIES`` snoops.

Responses to the home agent leave in any order, one a cycle. S4 answers go to
an answer queue whose slots are reserved at issue for every snoop in S1 to S4,
and tracker completions go to a completion queue. The response port takes the
two in turn when both are waiting.

Ports
-----

The ports, their encodings and the credit rules are given in the interface
specification. The pins are placed by edge.

.. list-table::
   :header-rows: 1
   :widths: 15 55 15

   * - Edge
     - Groups
     - Pins
   * - West
     - Snoop request (65) and snoop response (15)
     - 80
   * - East
     - Eight slices of snoop (50), response (8) and event (46), in slice order
       from north to south
     - 832
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 36

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 22 19 19

   * - Mode
     - SDC clock
     - Source
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - ``clk``
     - port ``clk``
     - 1.111 ns, 1.0667 ns after the ECO
     - 3% (33 ps, 32 ps after the ECO)
     - 8 ps
   * - ``shift``
     - ``shift_clk``
     - port ``clk``
     - 10 ns
     - 3% (0.3 ns)
     - 8 ps

The shift clock reaches the block on the ``clk`` pin through the chip's test
clock controller, so the block has no clock mux. The two modes never run
together, and the shift clock is asynchronous to the fabric clock.

Reset and test
--------------

``rst_n`` is asynchronous at the pin. It passes the two-flop synchronizer
(``sf_reset_sync``) and a registered fan-out, and every flop uses the result as
a synchronous reset, because no ASAP7 scan flop has an asynchronous reset.
After reset the block writes zero to every row of its 24 macros, which takes
256 cycles, and only then returns its initial credits, so no port accepts a
transfer while the logic behind it is in reset or being cleared. The block has
one clock domain, and its channel partners share the fabric reset. The minimum
reset length and the behaviour at the pins are given in the interface
specification, section Reset.

Every flop is a scan flop (SDFH, QN output only), in 16 balanced chains
with their ports on the south edge. The chains are stitched in placement
order and reordered after the clock tree, so that flops on one leaf clock
net follow each other. The clock gates are ICG cells behind
``sf_clock_gate``, with SE driven by ``scan_en`` so that every flop shifts. The SRAM wrappers force the macro
enables low while ``scan_en`` is high, to keep shift from writing the arrays.
``test_mode`` is static during test and bypasses the reset synchronizer, so
that capture patterns control the reset directly.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze from the cell area that the first full
pass measured after routing. Utilization here is standard-cell area (taps and
buffers included, fill excluded) over core area less macro area.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Macro area, 16 x 16.72 x 42 um plus 8 x 8.93 x 42 um
     - 11,236 + 3,000 = 14,236 um2
   * - Standard-cell area, routed (first full pass)
     - 8,896 um2
   * - Area for cells at 56%, 8,896 / 0.56
     - 15,886 um2
   * - Core area at 4:3, 15,886 + 14,236
     - 30,122 um2, 150.3 x 200.4 um
   * - Core width, a whole number of 0.054 um sites
     - 2,783 sites, 150.282 um
   * - Core height, a whole multiple of 2.16 um
     - 93 x 2.16 = 200.880 um
   * - Die, with 2.16 um of margin north and south for the outer rails
     - 150.282 x 205.200 um, 30,838 um2
   * - Outline used, less the macros
     - 15,952 um2 for cells, 55.8% full
   * - signoff's ``utilisation_pct``, (8,896 + 14,236) / 30,838
     - about 75%

The core height is a multiple of 2.16 um because rows (0.27 um) and M4 tracks
(0.048 um) meet there, so macros flush with the north edge keep their M4 pins
on track. The long sides face west and east, because the east edge carries the
eight slice channels and a narrow block shortens the kill path from the fill
pins to the snoop logic. Signoff's own utilization figure counts the macros as
well, so every document says which of the two it quotes.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The macros stand in four rows of 42 um. Rows 0 and 1 stack at the north edge
and rows 2 and 3 at the south edge, and the 32.7 um between the two stacks is
the middle channel. Stacked macros stand 0.096 um (two M4 tracks) apart. The
lowest pin of an SRAM (``rd_out[0]``) lies 0.048 um above its bottom edge,
and the macro below is an M4 obstruction, which as wide metal needs 0.072 um of
spacing. The gap puts that pin 0.144 um clear, and keeps both macros of a stack
on the M4 track grid. Abutted stacks left 12 routing markers that no route
could clear. From west to
east there are three facing pairs of macro columns, each with a vertical
channel between its two columns. The macro pins are on their west side in R0,
so the west column of a pair is placed MY and the east column R0, and both face
the channel. The channels are sized by the logic they hold.

.. list-table::
   :header-rows: 1
   :widths: 13 9 26 26 12 14

   * - Region
     - Width
     - Macros beside it
     - Holds
     - Area
     - Density, place 4
   * - channel A
     - 7.94 um
     - exclusion banks 0 (E0) and 1 (E1), way r in row r
     - exclusion macro pin access
     - 1,335 um2
     - 8%
   * - channel B
     - 8.96 um
     - presence banks 0 and 1 of slice 2r in row r
     - even-slice lookup and update
     - 1,508 um2
     - 40%
   * - channel C
     - 8.96 um
     - presence banks 0 and 1 of slice 2r+1 in row r
     - odd-slice lookup and update
     - 1,508 um2
     - 47%
   * - east channel
     - 39.68 um
     - none
     - slice ports, event queues, fill channel registers
     - 7,970 um2
     - 51%
   * - middle channel
     - 32.88 um tall
     - none
     - ingress queue, range table, exclusion lookup, tracker, forward queue,
       response queues, kill and merge
     - 3,615 um2
     - 54%

The width beside the macros (150.282 less 2 x 8.93 and 4 x 16.72, or
65.5 um) is shared out in proportion to the cell area that each channel
needs per micron of its height, as measured at placement. Place 3 left the
channels at 39%, 48%, 48% and 61% with shares of 9, 9, 9 and 38, so channel A
gave up a share and the east channel took the 5.5 um that the frozen outline
added. The taller middle channel then drew the ingress and exclusion logic
out of channel A, which keeps little but the exclusion macros' pin access.
Densities are of placed cells before the tree and repair, which add about
eight points by routing. The east channel is wide because it holds the 832
port flops and the 64 event-queue entries of 44 bits with their read ports
and window compares.

Release 1.1 held the middle channel to 85% by a partial placement blockage
during global placement, because the tree and the hold cells before scan
inputs added more there than to the block (53.6% placed to 67.9% after the
tree, against 46.8% to 57.8%). With the lighter tree and the chains reordered
by clock leaf, the channel reaches 56.1% after the tree without the blockage
(block 49.4%), so the blockage was taken out.

Channels B and C are narrower than the 14 um below which ``tapcell`` places no
taps beside a macro, so our own tap script fills them. The floorplan check
reports each region's density, and the widths are revised from the first
placement and from congestion at global route.

Pins and layers
~~~~~~~~~~~~~~~

The snoop pins sit at the west end of the middle channel. Row r's slices have
their pins beside row r on the east edge, slice 2r to the north of slice 2r+1.
On the east edge the 208 pins of a row share 42 um, one every 0.2 um, about
four M4 tracks per pin. The scan and test pins are on the south edge. Pins
are kept off the stretch of west and east edge under each M6 strap pair, with
0.2 um to spare, because an M6 pin on the track beside a strap breaks the
wide-metal spacing.

Signals are routed on M1 to M7 and cross the macros on M5 to M7. M8 and M9
carry only power.

Power
-----

Followpin rails run on M1 and M2, strap pairs on M5 and M6 run in the channels,
and a macro grid connects the macros' M4 power pins. The main mesh is on M8 and
M9 with wide straps (about 1.6 um). Static IR drop is at most 3% per rail.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Presence macro at full rate
     - 2.0 mW per ``fakeram_256x64``
   * - Exclusion macro at full rate
     - 1.2 mW per ``fakeram7_256x34``
   * - Macros, 16 x 2.0 + 8 x 1.2
     - 41.6 mW
   * - Macro power density over the core
     - about 1.5 W/mm2
   * - Block power density (estimate)
     - 2 to 3 W/mm2

The full-rate figures are the most that the macros can draw, one access a
cycle each. An out-of-range snoop with free banks reads one presence bank in
every slice and the four exclusion ways of its bank, 12 of the 24 macros, and
discards the result, so a stream of them costs about half the macro power.

Those densities are high for ASAP7, so the grid is designed for drop from the
start. Scaling the kit's own result (2.7% at 1.6 W/mm2, one feed point per bump
on a 50 um pitch) gives about 3.4% for this block, over the limit, which is why
the straps are wide and each bump is modelled by its pad footprint on M9 rather
than as a point. We assume each rail's bumps on a 50 um pitch, about a dozen per
rail over the block, and the integration notes ask the chip owner to confirm it.

Signoff adds ``power.macro_mw`` to whatever the macro's Liberty states, and the
fakeram views already charge about 2.4 mW per macro at 900 MHz on their clock
pin, which would count each macro twice. The flow and signoff therefore read the
macros through a run-time view, made from the kit's by a committed script, with
the internal power removed and the timing untouched. ``power.macro_mw`` then
carries exactly the figures above.

Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF. The
port budgets are the share of the period outside the block, and every port is
registered at the pin.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Outside
     - At 1.111 ns
     - At 1.0667 ns
   * - Snoop request and response
     - 40%
     - 444 ps
     - 427 ps
   * - Slice snoop, response and event
     - 50%
     - 556 ps
     - 533 ps

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Budget at the slow corner
   * - SRAM output to compare register (S2)
     - 240 ps clock-to-out (typical view, derated 10%) and an 18- or 33-bit
       compare, about 550 ps with margin
   * - Exclusion kill (S3)
     - 8 fill registers and about 64 window entries against the snoop line.
       The fill registers sit 120 to 300 um from the exclusion results, which
       costs about 150 ps of wire, about 620 ps in all.
   * - Bank and tracker checks to macro enable and address (S1), without
       the range compare
     - About 0.9 ns with the hold delay cells, the tightest path at 1.0667 ns
   * - Range compare to the issue decision (S1): the head register's clock
       gate enable, the queue pointers, the wait and credit counters and
       ``s2_lookup``
     - 36-bit compares of 16 pairs, their OR and the last gate of ``issue``,
       all inside the ingress, about 0.95 ns. The clock gate enable is the
       tightest, with its setup before the gated edge.
   * - Macro inputs, hold
     - 50 ps macro hold, derated, plus 8 ps, less the driving flop's
       clock-to-out, about 38 ps at the fast corner

The macro clocks are balanced to the flops, so each of the 1,536 macro inputs
(74 on each presence macro, 44 on each exclusion macro) needs about two delay
cells at the fast corner, about 3,100 cells in all. The platform bars the HB
delay cells (its ``*xp*`` pattern), so the flow frees them. The SRAM timing
comes from the kit's typical view, so the S2 figure and the hold figure are
estimates.

Clock tree and hold margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built on the ``clk`` port's net alone. Its trunk is of BUFx24
and BUFx12f, and its BUFx6f leaves drive either at most 20 ungated flops
within 40 um or up to four clock gates. Each of the 158 clock gates is copied
once for every cluster of at most 20 of its flops within 40 um, and each copy
drives its flops directly, sized ICGx3, ICGx4 or ICGx5 by their count.
Release 1.1 let the tree builder give each of its 521 gated nets a tree of
its own, with a BUFx24 root and BUFx16f leaves, which came to 2,732 clock
cells (847 um2). Gated flops arrive later than ungated ones by about
the gate's delay, so early groups get a BUFx2 in front of their gate or leaf
buffer, or one BUFx6f for all the groups on a net, until each is within half
a buffer of the 90th percentile of the flops' arrivals. The SRAM clock pins
are left off the tree and hang on copies of the nearest ungated leaf.

Chain neighbours on different branches see the branches' skew and 5% of
variation on their unshared clock paths. In release 1.1, 5,694 of the 8,356
hold cells sat on such links, and 792 on short paths from input ports, whose
budgets are referenced to the mean clock arrival. After the tree each chain
keeps its flops but is reordered leaf by leaf, in the order in which the
placement order first reaches each leaf.

Each stage repairs hold with a margin that covers how far its wire estimate
overstates hold slack. The figures are estimate less extraction at the fast
corner, at the 9,775 endpoints behind hold cells of release 1.1's routed
base:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (timed on)
     - Median
     - 90th percentile
     - Margin
   * - Clock tree (placement estimate)
     - 0.2 ps
     - 4.2 ps
     - 4 ps
   * - Route (global-route estimate)
     - 1.1 ps
     - 5.2 ps
     - 5 ps
   * - Final stage and ECO (extraction)
     - 0.1 ps against sign-off
     -
     - 5 ps

The SRAM inputs read 27 ps optimistic at the 90th percentile on the
placement estimate and 11 ps on the global-route one, so the final stage
repairs most of theirs on extraction. Its margin is larger than the
extraction's error because the stage routes the whole block again after
its repair, which took up to 3.4 ps from the worst hold endpoint.
Only hold repair may use the HB delay cells. At the slow corner every endpoint
behind hold cells had 30 ps of slack or more.

Vt mix
~~~~~~

Flops and the clock tree use LVT, and RVT is used where slack allows. SLVT may
be at most 28% of cells. The base design stays under 15% SLVT so that the ECO
has room to swap.

Late change
-----------

After netlist freeze the fabric clock rises to 937.5 MHz (1.0667 ns, 4.2%
faster). The LPDDR5X-7500 speed bin belongs to the next stepping, so both
revisions are delivered. The change is closed by rounds of timing ECO on the
routed 900 MHz database.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Frozen
     - Allowed
   * - RTL, outline, pins, macro placement, power grid, clock tree topology
     - Resizing, Vt swaps within the 28% cap, added buffers, and moves of at
       most 3% of the instances (about 1,440 of 48,000)

The port budgets are given as a share of the period, so they scale with it.
Each round is proved equivalent to the frozen RTL and signed off again, and the
instances it changed are recorded.

Verification
------------

Two Murphi models are checked before the RTL of the presence update, the
window and the tracker is written: one of the channel messages, with the home
agent, the filter and two slices on one line, and one of the pipeline cycle by
cycle. What they cover and leave out is given in "Protocol models".
Their counterexamples become testbench runs.

The self-checking testbench is written from the interface specification,
separately from the RTL, and checks every response against a reference model
of the tables. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``+test=workload``
     - Sustained mixed traffic, ``screen_rate_pct``, and the activity for power
   * - ``+test=latency``
     - ``latency_cycles`` over uncontended snoops of every kind
   * - ``+test=fill_race``
     - Fills against snoops of the same line in every cycle around their
       acceptance, for the presence table and the exclusion cache, fills while
       a snoop waits in the forward queue, and the read-cycle counterexamples
       of the protocol models
   * - ``+test=exclusion_dup``
     - A line allocated in two exclusion ways, then filled and snooped
   * - ``+test=event_starve``
     - A snoop every cycle at a 4 KB stride with fills on all slices, checking
       every event credit against its bound
   * - ``+test=tracker_full``
     - Every tracker entry busy with a stream of exclusion hits, screened at
       one a cycle
   * - ``+test=responses``
     - Answers and completions meeting at the response port every cycle
   * - ``+test=config``
     - Range writes and their boundaries, reserved registers and reserved
       opcodes, and out-of-range snoops that read the macros beside an
       allocation and an update
   * - ``+test=reset``
     - Reset in mid-traffic at the minimum length from a random start state,
       and an access in the first cycle after the credits return
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Long random traffic, including evicts of dirty lines, checking the
       presence invariant

The placed and routed design is checked in two runs. The first placement
reports the region densities, the hold and S1 slack and the kill path. The
first full pass gives the static IR drop with its map.

Sign-off is ``signoff`` with the locked limits: the testbench on RTL and
netlists, coverage, mutants, equivalence, setup and hold in both modes at the
slow and fast corners with extracted parasitics, port budgets, slew,
capacitance and fanout, placement, routing, the power grid and IR drop, and DRC
and LVS. Our own scripts cover the scan shift through every chain, a four-state
simulation in which no control output is unknown after reset, utilization, Vt
mix, skew, insertion delay, the scan chains and the changed-instance count of
each ECO round.
