Clean-checkout build and sign-off
=================================

Run clean 1 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1366234 with an empty build folder (``build`` a link to an empty
folder under /var/cache), started at 04:47 UTC. It builds the base revision
from synthesis to GDS, runs ECO round 1, then ``signoff run`` on both
configurations and our own checks on both.

Base revision
-------------

=================  ==========  ==================================================
Stage              Ended       Result
=================  ==========  ==================================================
synthesis          04:48       ``1_synth.v``
floorplan          04:48
placement          04:55
clock tree         05:04       ``4_cts.odb`` identical to the build folder's
route              06:41       markers 14,543, 2,084, 1,458, 46, 13, 12, 12, 0;
                               ``5_route.odb`` identical to route 4's
final stage        08:09       markers 14,825, 2,115, 1,472, 87, 19, 19, 0;
                               ``6_final.odb`` and ``.def`` identical to final 7's
=================  ==========  ==================================================

"Identical" is the same MD5 sum. The GDS and the SPEF differ from final 7's
only in the dates written into them: ``diff`` of the SPEF below its
``*DATE`` line is empty, and KLayout's ``LayoutDiff`` finds the two GDS
equal. So the figures of final 7 are the figures of a clean checkout; the
final stage's own lines repeat final 7's:

::

  eco: 6_final  before    slow setup  30.3 hold 21.0  fast setup 323.3 hold -2.1  slvt 0.61%
  eco: 6_final  repaired  slow setup  30.3 hold 21.0  fast setup 323.3 hold 12.0  slvt 0.61%
  eco: 6_final  added 100, moved 0, resized 0, swapped 0, removed 0

Release sign-off of the base revision, ``signoff run signoff/apiary_sf.toml
--release -j 3`` in the clone on its build, with the specification lock
beside the clone so that it was compared (run while ECO round 1 routed):

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 382 s
  PASS  routing      6 of 6 items passed, 707 s
  PASS  drc          3 of 3 items passed, 1513 s
  PASS  mutants      2 of 2 items passed, 1584 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures are final 7's (setup +31.3 ps, hold +8.7 ps, cell area
9,200.6 um2, power 56.7 mW), as the record check confirms.

ECO round 1 (937.5 MHz)
-----------------------

``eco/round1.tcl`` opens the final stage's database and extraction at
1.0667 ns, holds the clock nets and the buffers that drive them, repairs
setup (resizing, Vt swaps and added buffers only: no buffer removal, pin
swap or gate cloning, 10 ps of margin for the new nets' estimates), then
hold (12 ps margin, setup kept at 10 ps), legalizes the changed cells with
every other cell locked, takes out every wire and routes the block again
from the base route's guides, as the final stage does. It ran from 08:10 to
09:55 (1 h 45 min), with the detailed route going 14,799, 2,176, 1,534, 89,
40, 28, 28, 0. The tool's lines (``reports/round1_figures.txt``):

::

  round1 before    slow setup -13.0 hold 21.8 tns -54.3  fast setup 299.6 hold  8.7  slvt 0.61%
  round1 repaired  slow setup  10.1 hold 21.8 tns   0.0  fast setup 299.6 hold 12.0  slvt 0.68%
  round1 added 29, moved 5, resized 4, swapped 44, removed 0; moved in all rounds 5 of 61915 instances (0.01%, limit 3.0%)
  eco: 0 violations after detailed routing, 0 in the base route
  round1 after     slow setup   4.6 hold 22.2 tns   0.0  fast setup 300.2 hold  9.6  slvt 0.68%

Before the round, final 7 read -13.0 ps at 13 endpoints at the new clock
(``scripts/eco_reach.tcl``). Setup was mended by 44 Vt swaps to SLVT (32
from LVT, 12 from RVT), 9 upsized cells (one of them a hold cell turned into
a BUFx4) and one added buffer; hold by 28 delay cells. The 10 ps setup
margin came back as 4.6 ps once routed and extracted.

Changes by round, counted by ``count_changes`` in ``flow/rounds.tcl`` from
the placement before and after (``build/apiary_sf_eco/round1_changes.txt``).
The base count is every instance of the final stage's database except fill
and tap cells, so the 24 SRAMs and the clock tree's cells count; an
instance is "moved" when its location or orientation changed, whatever else
did (a resized cell that legalization shifted is moved), "resized" when its
footprint changed in place, and "swapped" when only its Vt did:

=====  =====  =====  =======  =======  =======  ================  =====
Round  Added  Moved  Resized  Swapped  Removed  Moved, all rounds  SLVT
=====  =====  =====  =======  =======  =======  ================  =====
1      29     5      4        44       0        5 of 61,915       0.68%
                                                (0.01%, limit 3%)
=====  =====  =====  =======  =======  =======  ================  =====

Sign-off of both revisions
--------------------------

``make signoff`` then ran ``signoff run ... -j 12 --record`` on each
configuration (figures in runs/signoff.csv):

::

  SIGNOFF PASS apiary_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  frozen       10 of 10 items passed, 262 s
  PASS  slack        36 of 36 items passed, 167 s
  SIGNOFF PASS apiary_sf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================  ===================  ====================
Figure                         Base, 1.111 ns       ECO, 1.0667 ns
=============================  ===================  ====================
Setup slack, slow              +31.3 ps             +4.6 ps
Hold slack, fast (both modes)  +8.7 ps              +9.6 ps
Worst slew, slow               309.9 ps             304.9 ps
Clock-pin slew, typical        26.5 ps              26.2 ps
Port registers from the mean   33.0 ps (of 55.6)    32.9 ps (of 53.3)
IR drop VDD / VSS              1.48% / 1.34%        1.53% / 1.37%
Power at the workload          56.7 mW              57.3 mW
Placed cells                   61,891               61,920
Router and deck markers        0 and 0              0 and 0
=============================  ===================  ====================

The ECO revision's worst setup path runs from
``g_slice[6].u_events.invalidate_pointer[0]`` to
``u_exclusion.g_bank[0].op_tag[9]``; its frozen check compares it with the
base revision's database and finds no change to the ports, the logic, the
clock tree, the pins, their order, the outline or the layers V7 to M9.
Equivalence proves the ECO netlist's 8,776 registers' clocks and its logic
equal to the synthesized netlist with ``scan_en`` at 0; the scan path is
checked by our scan shift instead.

Our own checks, ``make checks`` on each revision, in the same run:

=============================  ===================  ====================
Check                          Base                 ECO
=============================  ===================  ====================
Scan shift, 16 chains          PASS                 PASS
Four-state reset (RTL)         PASS                 PASS
Clock report, both modes       PASS; skew 48.6 ps   PASS; skew 49.7 ps
                               slow, 54.1 ps fast   slow, 54.7 ps fast
Vt mix                         PASS, SLVT 0.61%     PASS, SLVT 0.68%
Design-review paths            R8 hold +8.7 ps,     R8 hold +12.5 ps,
                               S1 +64.8 ps,         S1 +22.8 ps,
                               R9 +79.1 ps          R9 +55.5 ps
Floorplan                      FAIL: middle         FAIL: middle
                               channel 68.45%       channel 68.46%
                               (at most 68)         (at most 68)
Utilization (plan)             58.35%               58.37%
Cells by kind (hold, clock)    8,449 and 2,860      8,477 and 2,860
=============================  ===================  ====================

So ``make signoff`` exited non-zero on the floorplan check alone, in both
revisions.

Release sign-off and hand-off views
-----------------------------------

``signoff run signoff/apiary_sf_eco.toml --release -j 8`` in the clone
after ``make signoff``:

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  slack        36 of 36 items passed, 176 s
  PASS  frozen       10 of 10 items passed, 253 s
  PASS  drc          3 of 3 items passed, 876 s
  PASS  mutants      2 of 2 items passed, 923 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With the base revision's release run above, both configurations pass the
release bars at commit 1366234.

``make handoff THREADS=4`` in the clone then wrote the views of both
revisions (about 2 minutes each; the base revision's GDS equals
``6_final.gds`` byte for byte). The timing models' clock-to-output of
``snp_rsp_valid``, over the rise and fall tables (14 entries each):

========  ==================  ==================
Model     Base, 1.111 ns      ECO, 1.0667 ns
========  ==================  ==================
slow      564.0 to 814.7 ps   566.7 to 817.8 ps
fast      339.0 to 444.5 ps   340.3 to 445.8 ps
========  ==================  ==================

so each fast model carries the fast delays. The sessions that wrote the
models read, on constraints without the input driving cell: base setup
+36.1 ps and hold +28.5 ps (slow), hold +0.9 ps (fast); ECO setup +4.6 ps
and hold +28.3 ps (slow), hold +0.2 ps (fast). Without the driving cell the
input paths are faster than sign-off times them, hence the smaller hold
figures there than sign-off's +8.7 and +9.6 ps.

Not done
--------

- Our floorplan check fails both revisions on the middle channel (68.45%
  and 68.46% against at most 68%); the run record "Hold cells at the scan
  inputs and the middle channel" has its cause and the one attempt so far.
- Only one ECO round was needed; rounds 2 and on were not written.
- The ECO revision's equivalence is judged with ``scan_en`` at 0, as the
  base's is; its scan chains were checked by our scan shift of the ECO
  netlist only.
