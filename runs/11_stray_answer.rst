Stray slice answers: release 1.3
================================

A slice answer at the pins in the cycle of a forward, or in the cycle
before it, carrying the tag of that forward, was taken as the forwarded
snoop's answer. The interface ignores an answer with no snoop outstanding,
and a slice answers at the earliest in the cycle after the forward, so
such an answer must change nothing. The responses run of the bench now
sends an ERROR answer in each of those two cycles, followed by the real
CLEAN answer, and one legal answer in the cycle after the forward. On
release 1.2's RTL it failed:

::

  BENCH FAIL cycle 2158: snoop id 2694 answered with status 3, slice 6 answered CLEAN in cycle 2158 (stray ERROR answer in the cycle before the forward)
  BENCH FAIL cycle 2170: snoop id 2694 answered with status 3, slice 6 answered CLEAN in cycle 2170 (stray ERROR answer in the cycle of the forward)
  BENCH FAIL 6 checks failed in responses

The tracker loads an entry's pending bits at the edge that raises
``slc<i>_snp_valid``, while the answers are registered at the pins and
matched one cycle later. Each entry now has a two-bit age, cleared when it
loads, and takes answers from its third cycle. The earliest legal answer
reaches the entry in that cycle, so no legal answer is lost. The change
adds 32 flops, and synthesis gives 49,684 cells against 49,220.

Run clean 8
-----------

The layout was made by ``make eco`` in a fresh clone of release 1.2 with
the tracker change and the corrected settings comment applied, both
byte-identical to commits 96e9229 and 5bcff84, started at 14:23 UTC. The
clone was then moved to commit 5eb0633, whose layout inputs are the same
(every stage's input hashes matched its stamp, so no stage ran again),
for ``make signoff SIGNOFF_FLAGS=--record``. The tree stage copied all 158
clock gates (405 copies), added 461 balance buffers, and left 1,494 of
the 8,792 scan links across leaves.

=================  ======  ==================================================
Stage              Ended   Result
=================  ======  ==================================================
placement          14:32
clock tree         14:36   setup +1.6, hold +3.4 ps on estimates
route              15:07   no global-route overflow (M2 50.8%, M3 57.3%);
                           markers 11,809, 1,647, 1,109, 32, 11, 11, 0
final stage        15:38   markers 12,086, 1,654, 1,167, 41, 9, 9, 0
ECO round 1        16:14   markers 12,098, 1,711, 1,085, 45, 9, 5, 5, 0
=================  ======  ==================================================

::

  eco: 6_final  before    slow setup 45.1 hold  8.7  fast setup 315.3 hold -5.6  slvt 0.16%
  eco: 6_final  repaired  slow setup 45.1 hold 10.5  fast setup 315.3 hold  5.0  slvt 0.18%
  eco: 6_final  added 104, moved 0, resized 1, swapped 0, removed 0
  eco: 6_final  after     slow setup 44.6 hold  9.8  fast setup 315.1 hold  1.6  slvt 0.18%
  eco: round1   before    slow setup  0.3 hold  9.8  fast setup 293.0 hold  1.6  slvt 0.18%
  eco: round1   repaired  slow setup 11.0 hold  9.8  fast setup 293.0 hold  5.0  slvt 0.19%
  eco: round1   added 13, moved 1, resized 1, swapped 8, removed 0; moved in all rounds 1 of 54391 instances (0.00%, limit 3.0%)
  eco: round1   after     slow setup  6.3 hold 10.2  fast setup 293.4 hold  4.7  slvt 0.19%

The final stage's reroute took 3.4 ps from the worst hold endpoint, a
scan link between two range-table limit registers, against 1.2 ps in run
clean 7 and 2.1 ps at most before. The 5 ps margin still left +1.6 ps.

Both revisions passed sign-off at commit 5eb0633, but ``make signoff``
exited with 1, because the four-state check failed on the new RTL:

::

  SIGNOFF PASS apiary_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS apiary_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  cycles checked 1500, operations 33 of 33, requests 18, answered 16, forwarded 14, credits returned 105
  unknown control outputs in 0 cycles, unknown fields under a valid 0
  four_state: FAIL

The check's slice model could answer a forward in the forward's own cycle,
which the tracker now ignores, so two snoops were never answered. Its
slices now answer at the earliest in the cycle after the forward (commit
936fa8a). It passes on the present RTL and still fails on its bad input.
The clone was moved to 936fa8a, again with no stage run again, and ``make
signoff SIGNOFF_FLAGS=--record`` was run once more.

It ran from 16:55 to 17:29 and exited with 0, with the same sign-off
figures as the first:

::

  SIGNOFF PASS apiary_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS apiary_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  four_state: PASS

Release sign-off of each revision, ``signoff run signoff/NAME.toml
--release -j 7`` with a folder of its own, ran side by side from 17:29 to
17:49, after ``make signoff`` had recorded the run's figures in the
clone's runs/signoff.csv:

::

  PASS  drc          3 of 3 items passed, 1110 s
  PASS  mutants      2 of 2 items passed, 1160 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  frozen       10 of 10 items passed, 284 s
  SIGNOFF PASS apiary_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The deck ran on 68 of the die's 336 windows in each, with no marker in a
judged rule. The ECO revision's frozen check found no change to the ports,
the logic, the clock tree, the pins, their order, the outline or V7 to M9
against the base.

Our checks passed on both revisions: scan shift through all 16 chains,
four-state reset, clock report, Vt mix (SLVT 0.2%), the design-review
paths (worst SRAM input hold 5.3 and 4.8 ps), the floorplan and scan
chains (16 chains of 550 to 551 flops, middle channel 55.28%, east
55.57%) and cells by kind. ``make handoff`` then wrote both revisions' views from
17:55 to 18:01, the base GDS identical to the flow's.

.. figure:: clean8_base.png

   Routed base revision of run clean 8, release 1.3.

.. figure:: clean8_eco.png

   Routed ECO revision of run clean 8.

Before and after
----------------

Base revision, release 1.2 (run clean 7) against release 1.3 (run clean
8), at 1.111 ns. Cells by kind are from ``scripts/cell_kinds.tcl`` with
taps; sign-off's placed count leaves taps and fill out.

=================================  ======================  ======================
Figure                             Release 1.2             Release 1.3
=================================  ======================  ======================
Synthesized cells                  49,220                  49,684
Netlist / repair / ports cells     46,263 / 3,389 / 938    46,716 / 3,362 / 938
Clock cells (um2)                  766 (105.4)             794 (109.0)
Hold cells (um2)                   2,265 (231.0)           2,557 (260.9)
Placed cells (sign-off)            53,621                  54,367
Cell area (sign-off)               7,831.0 um2             7,973.2 um2
Utilization (plan)                 49.76%                  50.65%
Middle / east channel              56.40% / 54.21%         55.28% / 55.57%
Power at the workload              54.3 mW                 54.5 mW
Clock power                        4.41 mW                 4.52 mW
Wire length (sign-off)             409,658 um              415,333 um
Setup / hold slack                 +8.0 / +3.8 ps          +44.6 / +1.6 ps
Register skew, slow / fast         37.3 / 29.8 ps          49.7 / 41.3 ps
Port-register spread, func         16.9 ps                 29.1 ps
Clock-pin slew, typical            46.4 ps                 46.5 ps
Static drop, VDD / VSS             0.99% / 1.20%           0.99% / 1.21%
Base revision to GDS               1 h 14 min              1 h 15 min
=================================  ======================  ======================

The ECO revision closes at +6.3 ps setup and +4.7 ps hold at 1.0667 ns,
with one instance moved, 54.9 mW and 2,570 hold cells.

Register skew rose because two ungated leaf buffers,
``clkbuf_leaf_0_clk_regs`` and ``clkbuf_leaf_78_clk_regs``, which drive
snoop-pipeline, ingress-queue and presence tag registers between x = 10
and 64 um and y = 64 and 97 um, arrive 25 to 29 ps after the mean at the
slow corner, while copies of the ingress entries' clock gates arrive 20
ps before it. Only 28 of 8,808 registers are more than 20 ps late, and 29
more than 20 ps early. The late leaves also hold the input port registers
that set the port-register spread (``g_slice[0].u_presence.snoop_tag[13]``
at 322.9 ps against a mean of 294.6).

The hold cells grew by 292 with the same margins. By
``scripts/hold_census.tcl`` on the routed base, against run clean 7 (cells,
fast corner), the growth is on input-port paths, on SRAM inputs and on
data paths across branches, the first two where the late leaves sit:

============  =============  =============  ============
Endpoint      Higher branch  Input port     All
============  =============  =============  ============
Scan input    366 (358)      16 (14)        390 (379)
Data pin      150 (62)       641 (551)      791 (613)
SRAM input    1,372 (1,270)  0 (0)          1,372 (1,270)
============  =============  =============  ============

Eight scan cells sit on links between copies of one gate (seven in run
clean 7). Of the 8,792 scan links, 7,298
join flops on one leaf net, none of them with hold cells.

What was not done or not checked
--------------------------------

- The ECO revision's register skew is 50.2 ps at the slow corner, 0.2 ps
  over our own 50 ps aim (sign-off has no register skew limit). Why the
  tree builder left the two leaves late was not investigated, and the
  layout was not made again for it.
- The hold cells behind input ports (641), the M4 spacing error of run
  clean 4 and the ECO without rebuffering stay open, as in the run record
  "Area and power recovery: release 1.2".
