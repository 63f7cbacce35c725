Run clean 2: the middle channel held during placement
=====================================================

Run clean 2 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 6a5f378 with an empty build folder, started at 12:14 UTC. Commit
8824f2e before it put the partial placement blockage of attempt 2 into
global placement (the middle channel held to 85%, run record "Hold cells at
the scan inputs and the middle channel"). ECO round 1 stopped twice on the
new database; after each fix to ``eco/round1.tcl`` (commits 0612a29 and
3ad2b81, which change that file only) ``make signoff`` went on in the same
clone and build folder, and make redid only the ECO round, since no input of
the base revision's stages had changed.

Base revision
-------------

=================  ==========  ==================================================
Stage              Ended       Result
=================  ==========  ==================================================
synthesis          12:15       ``1_synth.v``
floorplan          12:15
placement          12:22       ``3_place.odb`` identical to the 85% branch's
clock tree         12:29       ``4_cts.odb`` identical to the 85% branch's;
                               setup +1.17 ps, hold +10.90 ps
route              13:49       markers 13,506, 1,975, 1,287, 31, 9, 1, 1, 0
final stage        15:09       markers 13,499, 2,042, 1,350, 47, 11, 11, 0
=================  ==========  ==================================================

The base revision took 2 h 55 min to GDS, against 3 h 22 min in run clean 1.
"Identical" is the same MD5 sum. The final stage's own lines:

::

  eco: 6_final  before    slow setup 27.6 hold 28.3  fast setup 332.2 hold  2.4  slvt 0.59%
  eco: 6_final  repaired  slow setup 27.6 hold 30.9  fast setup 332.2 hold 12.3  slvt 0.59%
  eco: 6_final  added 21, moved 0, resized 0, swapped 0, removed 0
  eco: 6_final  after     slow setup 28.8 hold 30.5  fast setup 332.9 hold 11.8  slvt 0.59%

Release sign-off of the base revision, ``signoff run signoff/apiary_sf.toml
--release -j 3 --out`` a folder of its own, in the clone with the
specification lock beside it, run while ECO round 1 routed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        36 of 36 items passed, 763 s
  PASS  drc          3 of 3 items passed, 1772 s
  PASS  mutants      2 of 2 items passed, 1839 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS apiary_sf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO round 1 (937.5 MHz)
-----------------------

Before the round the final stage's database read -15.5 ps at 85 endpoints
(total -117.5 ps) at 1.0667 ns, against -13.0 ps at 13 endpoints in run
clean 1.

- First try, as in run clean 1: the setup repair reached -2.4 ps by Vt
  swaps and sizing, then stopped with ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'forward$_SDFF_PP0_/QN' and net
  '_00272_' ...: found route to 1 pins, expected 7`` while rebuffering.
- Second try (commit 0612a29): the round routed the block globally afresh
  before the repair, in case the final stage's stored guides were stale.
  It stopped at the same net, the same way, so the guides were not the
  cause.
- Third try (commit 3ad2b81): rebuffering is left out of the setup repair
  (``-sequence "vt_swap,sizeup,split"``): Vt swaps, sizing and load splits
  remain; run clean 1's round had used only swaps, sizing and one split.
  The round then read: before, slow setup -15.5 ps (85 endpoints, total
  -117.5 ps), fast hold 11.8 ps, SLVT 0.59%; repaired, setup +10.5 ps, fast
  hold 12.0 ps, SLVT 0.67%; 1 added, 3 moved, 5 sized up and 52 Vt swaps,
  3 of 61,967 instances moved (0.00%), 21 nets to route again. Its detailed
  route was at its second iteration (1,779 markers) when the machine was
  shut down, and that build folder was lost with it.

Our checks on the base revision, ``make checks REVISION=base THREADS=2``
in the clone while the round routed, all passed: scan shift through the 16
chains, the four-state reset, register skew 40.5 ps slow and 34.0 ps fast
(macros 70.4 and 62.4 ps), SLVT 0.6% (368 cells), the design-review paths
(R8 hold +11.8 ps, S1 +45.1 ps, R9 +132.0 ps), the floorplan check
(utilization 58.86%, middle channel 60.99%, east 66.70%) and the cells by
kind (8,359 hold, 2,732 clock, 3,658 repair, 3,667 taps; 65,610 cells of
9,389.8 um2 with taps).

Run clean 2 therefore shows the base revision of commit 8824f2e passing
sign-off and our checks, but not the ECO revision, and its build folder is
gone. Run clean 3 (run record "Run clean 3: release 1.1") builds both
revisions again from a clean clone of a later commit with the same inputs.
