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
