Run clean 3: release 1.1
========================

Run clean 3 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 361048a with an empty build folder, started at 16:53 UTC on a new
machine, with the specification lock placed beside the clone before the
sign-off runs began so that they compared it. Commit 361048a has the flow
of run clean 2 (commit 8824f2e: the middle channel held to 85% during
global placement) and ECO round 1 without rebuffering (commit 3ad2b81);
``git diff 3ad2b81 361048a`` touches run records only. The run was not
interrupted.

Base revision
-------------

=================  ==========  ==================================================
Stage              Ended       Result
=================  ==========  ==================================================
synthesis          16:54       ``1_synth.v``
floorplan          16:54
placement          16:59
clock tree         17:04
route              18:16       markers 13,506, 1,975, 1,287, 31, 9, 1, 1, 0
final stage        19:27       markers 13,499, 2,042, 1,350, 47, 11, 11, 0
=================  ==========  ==================================================

The base revision took 2 h 34 min to GDS. Both detailed routes went as in
run clean 2, marker for marker, and the final stage's own lines are run
clean 2's:

::

  eco: 6_final  before    slow setup 27.6 hold 28.3  fast setup 332.2 hold  2.4  slvt 0.59%
  eco: 6_final  repaired  slow setup 27.6 hold 30.9  fast setup 332.2 hold 12.3  slvt 0.59%
  eco: 6_final  added 21, moved 0, resized 0, swapped 0, removed 0
  eco: 6_final  after     slow setup 28.8 hold 30.5  fast setup 332.9 hold 11.8  slvt 0.59%

Release sign-off of the base revision, ``signoff run signoff/apiary_sf.toml
--release -j 3 --out`` a folder of its own, run while ECO round 1 routed
(19:28 to 19:52):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 407 s
  PASS  gatesim      24 of 24 items passed, 1184 s
  PASS  drc          3 of 3 items passed, 1365 s
  PASS  mutants      2 of 2 items passed, 1432 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO round 1 (937.5 MHz)
-----------------------

``eco/round1.tcl`` as in run clean 2's third try: setup repair by Vt swaps,
sizing and load splits (no rebuffering), 10 ps of margin, then hold, with
every unchanged cell locked during legalization, and the block routed
again from the base route's guides. It ran from 19:28 to 20:42 (1 h 14
min), the detailed route going 13,461, 1,779, 1,300, 64, 12, 12, 0. The
tool's lines (``reports/round1_figures.txt``):

::

  round1 before    slow setup -15.5 hold 30.5 tns -117.5  fast setup 310.8 hold 11.8  slvt 0.59%
  round1 repaired  slow setup  10.5 hold 30.5 tns    0.0  fast setup 310.8 hold 12.0  slvt 0.67%
  round1 added 1, moved 3, resized 5, swapped 47, removed 0; moved in all rounds 3 of 61967 instances (0.00%, limit 3.0%)
  eco: 0 violations after detailed routing, 0 in the base route
  round1 after     slow setup   4.7 hold 30.4 tns    0.0  fast setup 311.5 hold 11.9  slvt 0.67%

The 10 ps setup margin came back as 4.7 ps once routed and extracted, as
4.6 ps did in run clean 1. Changes by round, counted by ``count_changes``
in ``flow/rounds.tcl`` as in run record "Clean-checkout build and
sign-off" (base count: every instance of the final stage's database but
fill and taps):

=====  =====  =====  =======  =======  =======  ================  =====
Round  Added  Moved  Resized  Swapped  Removed  Moved, all rounds  SLVT
=====  =====  =====  =======  =======  =======  ================  =====
1      1      3      5        47       0        3 of 61,967       0.67%
                                                (0.00%, limit 3%)
=====  =====  =====  =======  =======  =======  ================  =====

Sign-off of both revisions
--------------------------

``make signoff`` then ran ``signoff run ... -j 12 --record`` on each
configuration (20:42 to 21:00; figures in runs/signoff.csv):

::

  SIGNOFF PASS apiary_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed, 221 s
  PASS  slack        36 of 36 items passed, 138 s
  SIGNOFF PASS apiary_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ===================  ====================
Figure                         Base, 1.111 ns       ECO, 1.0667 ns
=============================  ===================  ====================
Setup slack, slow              +28.8 ps             +4.7 ps
Hold slack, fast (both modes)  +11.8 ps             +11.9 ps
Worst slew, slow               281.7 ps             306.9 ps
Clock-pin slew, typical        27.5 ps              27.9 ps
Port registers from the mean   21.5 ps (of 55.6)    22.3 ps (of 53.3)
IR drop VDD / VSS              1.02% / 1.21%        1.03% / 1.21%
Power at the workload          56.1 mW              56.6 mW
Placed cells                   61,943               61,944
Router and deck markers        0 and 0              0 and 0
=============================  ===================  ====================

The base revision's worst setup path runs from
``u_tracker.g_entry[1].pending[4]`` to ``allocate_line[31]``, the ECO
revision's from ``g_slice[5].u_events.invalidate_pointer[0]`` to
``u_exclusion.g_bank[1].op_tag[8]``, and both revisions' worst hold path
ends at a presence SRAM's address or at a scan input. The ECO revision's
frozen check finds no change to the ports, the logic, the clock tree, the
pins, their order, the outline or the layers V7 to M9 against the base
revision's database.

Our own checks, ``make checks`` on each revision, in the same run:

=============================  ===================  ====================
Check                          Base                 ECO
=============================  ===================  ====================
Scan shift, 16 chains          PASS                 PASS
Four-state reset (RTL)         PASS                 PASS
Clock report, both modes       PASS; skew 40.5 ps   PASS; skew 39.9 ps
                               slow, 34.0 ps fast   slow, 34.8 ps fast
Vt mix                         PASS, SLVT 0.6%      PASS, SLVT 0.7%
                               (368 cells)          (417 cells)
Design-review paths            R8 hold +11.8 ps,    R8 hold +12.4 ps,
                               S1 +45.1 ps,         S1 +21.4 ps,
                               R9 +132.0 ps         R9 +81.5 ps
Floorplan                      PASS: middle         PASS: middle
                               channel 60.99%,      channel 60.99%,
                               east 66.70% (at      east 66.70% (at
                               most 69)             most 69)
Utilization (plan)             58.86%               58.86%
Cells by kind (hold, clock)    8,359 and 2,732      8,360 and 2,732
=============================  ===================  ====================

``make signoff`` exited with 0 at 21:07, 4 h 14 min after it started.

Release sign-off and hand-off views
-----------------------------------

``signoff run signoff/apiary_sf_eco.toml --release -j 3 --out`` a folder of
its own, in the clone, run beside ``make signoff``'s sign-off runs once ECO
round 1 had ended (20:42 to 21:10):

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       10 of 10 items passed, 165 s
  PASS  slack        36 of 36 items passed, 292 s
  PASS  drc          3 of 3 items passed, 1564 s
  PASS  mutants      2 of 2 items passed, 1636 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the base revision's release run above, both configurations pass the
release bars on run clean 3's databases.

``make handoff THREADS=4`` in the clone then wrote the views of both
revisions (21:07 to 21:12; the base revision's GDS equals ``6_final.gds``
byte for byte, by ``cmp``). The timing models' clock-to-output of
``snp_rsp_valid``, over its rise and fall tables (7 loads each, 14 entries):

========  ==================  ==================
Model     Base, 1.111 ns      ECO, 1.0667 ns
========  ==================  ==================
slow      534.5 to 787.3 ps   535.9 to 788.5 ps
fast      317.0 to 422.6 ps   317.7 to 423.3 ps
========  ==================  ==================

so each fast model carries the fast delays. The sessions that wrote the
models read, on constraints without the input driving cell: base setup
+28.8 ps and hold +30.5 ps (slow), hold +12.0 ps (fast); ECO setup +4.7 ps
and hold +30.4 ps (slow), hold +11.9 ps (fast).

Not done
--------

- 8,359 hold delay cells remain in the base revision, most of them before
  scan inputs; the run record "Hold cells at the scan inputs and the middle
  channel" has the cause and the attempts so far.
- ECO round 1 repairs setup without rebuffering (run record "Run clean 2:
  the middle channel held during placement"); the resizer's RSZ-0074 on
  net ``_00272_`` was not pursued further. Only one round was needed, so
  rounds 2 and on were not written.
- The ECO revision's equivalence is judged with ``scan_en`` at 0, as the
  base's is; its scan chains were checked by our scan shift of the ECO
  netlist only.
- The deck ran on 68 of the die's 336 windows in each sign-off run, as
  sign-off draws them; the other windows were not run.
