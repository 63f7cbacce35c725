Repair on the routed database
=============================

Final 4 missed sign-off by 2.1 ps of hold at two inputs of one exclusion SRAM
and by 9 ps of slew at 12 pins of one net. Both came from the route stage's
repair, which judges wires by global-route estimates. This record covers the
final stage that now repairs on the routed database's own extraction and
routes the changes (``make final``: ``flow/extract.tcl``, then
``flow/repair.tcl`` with the procedures of ``flow/rounds.tcl``, which the ECO
rounds share), and why its route is a full one. All runs start from route 4
(``build/apiary_sf/5_route.odb``, commit 3154637's flow), which is unchanged.

Repair
------

Run final 5 (log ``6_final.log``, figures in ``reports/6_final_figures.txt``):
on route 4's own extraction, ``repair_design -slew_margin 10`` finds 5 nets
over the slew limit and buffers them (10 cells, among them the
``response_status[12]`` net that sign-off failed), setup needs nothing, and
hold repair with the flow's 12 ps margin adds 90 delay cells. Figures of the
flow's own timing (functional constraints with scan and test pins free, the
same extraction read at both corners):

::

  eco: 6_final  before    slow setup  30.3 hold 21.0  fast setup 323.3 hold -2.1  slvt 0.61%
  eco: 6_final  repaired  slow setup  30.3 hold 21.0  fast setup 323.3 hold 12.0  slvt 0.61%
  eco: 6_final  added 100, moved 0, resized 0, swapped 0, removed 0

The first repair attempt of the closure pass (repair 4) had left hold at
-1.5 ps after 82 cells; with the slew buffers in first, hold repair now meets
its margin.

Routing the changes
-------------------

The repair is done in a minute; routing it is the problem. Every routed
attempt of the detailed router on a database that is already routed
behaves as a new route of the whole block:

=======================================  ==============  ===============  ===================
Run                                      Changes         After iter. 0    Later iterations
=======================================  ==============  ===============  ===================
repair 4 (closure pass)                  82 cells        stopped, DRT-1231 at ``entry_addr[175]/D``
final 5 (wires of 195 nets destroyed)    100 cells       5,179 (DRT-1231 once, that net rerouted)  4,869, then 7,646; stopped
final 6 (as 5, fill placed before)       100 cells       same counts as final 5 at 60 and 70%; stopped
experiment A: route 4 routed again       none            2,395 at 90%, DRT-1231 at the same pin
experiment B: as A, wires read anew      none            1,100 at 30%, as A; stopped
from the DEF
=======================================  ==============  ===============  ===================

Each first iteration took 18 to 20 minutes, as long as route 4's first.
Experiment A settles the cause: with nothing changed and no incremental
global route, the router still rips up and routes the whole block, and leaves
thousands of markers and the same pin without access that stopped the repair
stages. Neither the changed cells (A has none), nor fill (final 6 placed it
first, as route 4 did), nor the encoding of the wires (B read them anew from
the DEF, as sign-off's checker does) changes that. route 4 itself went from
14,543 markers after its first iteration to 0 in 1 h 34 min, starting from
track assignment on its guides, while final 5 went the other way from a
routed start.

So the final stage now takes out every wire after the changes and routes the
block again on route 4's guides (saved with the route) and the incremental
global route's guides for the changed nets: the way route 4 converged. It
costs a full detailed route each time (about 1.5 hours), which is what an
ECO round costs too until a router keeps unchanged wires.

Run final 7 is that stage. Its result:

the route went from 14,825 markers after the first iteration to 2,115, 1,472,
87, 19 and 0 in the stubborn-tile iteration (route 4: 14,543, 2,084, 1,458,
46, 13, 0), in 1 h 36 min of detailed routing and 1 h 43 min for the stage.
The flow's own timing on final 7's extraction:

::

  eco: 0 violations after detailed routing, 0 in the base route
  eco: 6_final  after   slow setup  31.3 hold 21.8  fast setup 321.7 hold 8.7  slvt 0.61%

Hold at the fast corner lost 3.3 ps of the 12 ps margin to the new wires,
within the 7 ps that a full reroute was expected to move slack by.

Sign-off of final 7 (``signoff run signoff/apiary_sf.toml -j 10 --record``,
with signoff/pending emptied, since both of its rows were closed):

::

  PASS  slack        setup/func/SS 0.031314 ns, u_tracker.free_count[0] to g_slice[1].u_presence.read_tag[4]
                     hold/func/FF and hold/shift/FF 0.008725 ns
  PASS  electrical   slew/func/SS 0 pins over; worst ...u_gate.u_icg_copy3/SE 0.3099 ns (at most 0.32)
  PASS  drc          deck on 68 of 336 windows, 0 judged markers
  PASS  routing      6 of 6 items passed
  figures: setup_slack_ns=0.031314 hold_slack_ns=0.008725 power_mw=56.738 cell_area_um2=9200.6
  SIGNOFF PASS apiary_sf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================  ==================  ==================
Figure                 final 4             final 7
=====================  ==================  ==================
Setup slack, slow      +30.3 ps            +31.3 ps
Hold slack, fast       -2.1 ps             +8.7 ps
Worst slew, slow       329 ps (12 over)    309.9 ps (none over)
Router markers         0                   0
Clock-pin slew, TT     26.0 ps             26.5 ps
Port-register spread   29.0 ps             38.4 ps
IR drop VDD / VSS      1.48% / 1.34%       1.48% / 1.34%
Placed cells           61,791              61,891
=====================  ==================  ==================

Our own checks on final 7 (``make checks REVISION=base``): scan shift through
all 16 chains PASS, four-state PASS, clock report PASS in both modes
(register skew 48.6 ps slow, 54.1 ps fast; aim 50 ps at the slow corner),
SLVT 0.61% PASS, design-review paths (R8 SRAM input hold +8.7 ps, S1
+64.8 ps, R9 kill path +79.1 ps), cells by kind (clock 2,860, hold 8,449,
repair 3,361, taps 3,667, netlist 46,283; 9,308 um2 placed), and the
floorplan check FAIL on one figure only: the middle channel at 68.45%
against at most 68% (utilization 58.35% routed, within 53 to 59).

Hand-off views of the base revision
-----------------------------------

``make build/handoff/base/views.done`` on final 7 (two minutes) wrote the
GDS, netlist, abstract LEF (obstructions on M1 to M7, VDD and VSS pins on M1,
M2, M6, M8 and M9), the SDC of both modes, and SPEF and Liberty for each
corner, one OpenROAD session a view. The slow model gives
``snp_rsp_valid`` a clock-to-output of 582 to 815 ps over its load table and
the fast one 339 to 445 ps, so the fast view does not carry slow delays. The
sessions that wrote the models read setup +36.1 ps and hold +28.5 ps (slow),
setup +339.9 ps and hold +0.9 ps (fast): their constraints leave out the
input driving cell, which makes input paths faster than sign-off times them
(+8.7 ps). The ECO revision's views were not made.

Not done
--------

The ECO rounds at 937.5 MHz and their sign-off did not run in this session:
with a full detailed route in each stage, the final stage and one ECO round
need about three hours of routing one after the other (a route needs 25 GB,
so two cannot run side by side on this machine's 48 GB). The clean-checkout
``make signoff`` was not run either. A clean clone built through the clock
tree (``make cts``) gave a 4_cts.odb with the same checksum as the build
folder's, so the stages before routing repeat exactly from the committed
files.
