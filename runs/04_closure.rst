Closure pass at the frozen outline
==================================

Runs place 4, cts 5, route 4 and final 4 take the RTL of commit 0e99146
through the whole flow again, with the build folder's earlier checkpoints
replaced stage by stage (synthesis onward), on the outline that RTL freeze
fixed. Each fix below answers a miss of the first full pass.

Floorplan
---------

The core is now fixed at 150.282 x 200.880 um (die 30,838 um2) instead of
being derived from the netlist's area, stacked SRAMs stand 0.096 um apart,
and the pins keep off the M6 straps. The gap is sized by the pin that failed:
``rd_out[0]`` lies 0.048 um above the SRAM's bottom edge, and M4 beside wide
metal (the obstruction of the macro below) needs 0.072 um, so at least
0.024 um is needed; two M4 tracks keep both macros on the track grid and put
the pin 0.144 um clear. The pin placer is given every stretch of west and
east edge under an M6 strap pair, with 0.2 um to spare, as an exclusion (76
of them), found by query of the grid.

``scripts/check_floorplan.tcl`` on place 4:

::

  ok   die area                     30837.87 um2  (0 to 30900)
  ok   core width                     150.28 um  (150.282 to 150.282)
  ok   core height                    200.88 um  (200.880 to 200.880)
  ok   gap between stacked macros       0.10 um  (0.024 to 1.0)
  ok   channel A density                8.05%  (0 to 57)
  ok   channel B density               40.39%  (0 to 57)
  ok   channel C density               46.89%  (0 to 57)
  ok   east channel density            51.38%  (0 to 57)
  ok   middle channel density          53.64%  (0 to 57)
  ok   M6 pins beside straps            0.00  (0 to 0)

The same check fails route 3 on the outline, the gap and ten M6 pins.

The S1 path
-----------

The macro enables no longer wait for the range compare (commit 0e99146,
design review cases 3.1 to 3.4). At place 4 the worst setup path is an
exclusion macro's ``ce_in`` from ``allocate_line`` at +59.9 ps (ideal
clocks), where place 3 had the range compare at -2.7 ps.

Estimates against extraction
----------------------------

``scripts/estimate_check.tcl`` compared slack on the 200 worst setup
endpoints of route 3 (slow corner, sign-off's extraction) with the
placement and global-route estimates of the same netlist. Figures are the
estimate less the extracted slack, in ps, so a positive one is optimistic.

=====================  ====  ======================  ======================
Endpoints              n     placement mean / worst  global route mean / worst
=====================  ====  ======================  ======================
setup, registers       181   +25.0 / +61.4           -18.4 / +33.2
setup, SRAM pins       19    +78.4 / +155.2          +41.9 / +116.2
hold fast, registers   133   +6.4 / +55.8            +6.7 / +28.8
hold fast, SRAM pins   67    +10.9 / +19.6           +8.3 / +20.3
=====================  ====  ======================  ======================

The SRAM gap was not the wires. The unbuffered ``scan_en`` put 333 to
473 ns of slew on its pins after extraction (0.9 ns on the estimate), and
the timer carries that slew through the held side input of the gate that
masks each macro enable with ``scan_en``: its output read 1.6 ns of slew and
the buffer after it 159 ps instead of 36. With ``scan_en``'s pins set to
30 ps, the six worst SRAM pins went from -66.5 ps to +50 ps or better, and
global route was then 17.2 ps optimistic at the 95th percentile and 34.3 ps
at worst. Routed length was 3% over the Steiner length, so detours played
no part. The fitted layer RC came out within 10% of the platform's on M3 to
M6, and loading it made global route worse, so the platform's values stay.
Placement now uses 35 ohm and 0.182 fF per micron (extraction per Steiner
micron on nets over 10 um), the route stage repairs with 20 ps of setup and
16 ps of hold margin, and the final stage repairs on the routed database's
own extraction, which matched sign-off within 0.1 ps, with none.

Clock tree
----------

Clock gates whose registers spread over more than 40 um are copied, one copy
for each cluster of at most 40 um and 20 registers, before one tree is built
(142 of 158 gates, 415 copies). Register groups that arrive early are then
delayed to the 90th percentile arrival, and each SRAM hangs on a copy of its
nearest register leaf with a buffer at its pin. The leaf splitting of cts 4
is gone. ``scripts/clock_report.tcl`` (placement estimates, ps):

=================================  ==========  ==========
Figure                             cts 4       cts 5
=================================  ==========  ==========
Register skew, slow                130.2       37.3
Register skew, fast                100.7       42.0
Mean register insertion, slow      361.8       403.0
SRAM mean arrival after registers  +73         +47
Register clock-pin slew, slow      82.9        61.9
Hold cells after the stage         778         7,629
=================================  ==========  ==========

Hold cells rose because the flow now repairs hold in shift as well as in
func: of the 7,629, 5,595 drive a scan input (SI), where the chain's hop
from one register to the next is short and the flow's 12 ps hold margin
asks for a delay cell that sign-off's shift mode did not need in route 3.

The tree on the routed database, with the final stage's extraction:

::

  mode   corner sinks       count     min    mean     max    skew
  func   slow  registers    8776   359.1   378.2   407.2    48.1
  func   slow  macros         24   388.0   425.4   465.9    77.9
  func   fast  registers    8776   225.2   241.1   278.1    52.9

Register skew meets the 50 ps aim at the slow corner and misses it by 3 ps
at the fast one, where the balance step, which aims at the slow corner only,
does not reach. Sign-off's clock-pin slew passes (the typical limit is
60 ps). The tree's own buffer inputs reach 234 ps at the slow corner
(``clkbuf_leaf_45_clk/A``), on long leaf-level wires of the gates' trees,
which no limit judges but which cost insertion delay.

Scan enable and test pins
-------------------------

The flow now leaves ``scan_en`` and ``test_mode`` free, with their setup
excluded at the functional clock, and times the hold of ``rst_n`` as shift
mode does. Placement then gave ``scan_en`` a buffer tree (one port buffer
and 45 to 55 loads a net below it) and every stage repairs shift-mode hold.
Shift mode times ``scan_en`` as a tester input at the shift clock. Sign-off
of final 4 finds no pin of the ``scan_en`` tree over its slew limit, where
route 3 had 8,986.

Cells by kind
-------------

``scripts/cell_kinds.tcl`` on each stage's database (fill and macros left
out, taps included):

==========  ==============  ==============  ==============
Kind        place 4         cts 5           route 4
==========  ==============  ==============  ==============
netlist     45,860 / 6,988  46,283 / 7,108  46,283 / 7,108
taps        3,667 / 107     3,667 / 107     3,667 / 107
ports       938 / 68        938 / 68        938 / 68
repair      3,322 / 295     3,323 / 295     3,351 / 299
clock       0               2,860 / 861     2,860 / 861
hold        0               7,629 / 779     8,359 / 853
all         53,787 / 7,458  64,700 / 9,218  65,458 / 9,297
==========  ==============  ==============  ==============

(cells / um2). Route 3 had 8,420 hold cells and 2,000 clock cells. The
clock cells grew with the 415 gate copies and 460 balance buffers, and the
hold cells fell by 61 although shift-mode hold is now repaired too: 5,595
of the 7,629 at the tree stage drive a scan input. Utilization by the
plan's definition is 58.3% routed, against 56%.

Route 4
-------

Global route had no overflow (M2 53%, M3 55%, M4 36%, M5 27%, M6 12%, M7 7%)
and read -29.6 ps of setup and -42.6 ps of hold (``rst_n`` to the
synchronizer, now timed) before its repair, +19.6 and +14.3 ps after. The
detailed route converged on its own in 1 hour 43 minutes at 12 threads:

=========  =====  =====  =====  ===  ===  ===  ===  ===
Iteration  0      1      2      3    4    5    6    7
=========  =====  =====  =====  ===  ===  ===  ===  ===
Markers    14543  2084   1458   46   13   12   12   0
=========  =====  =====  =====  ===  ===  ===  ===  ===

No marker was left at an SRAM stack or beside a strap.

Repair on the routed database
-----------------------------

The repair stage (``make repair``) reads the route with its own extraction,
repairs setup and hold with resizing and added buffers only, and routes the
changes. On route 4 it read +30.3 ps of setup and -2.1 ps of fast hold,
changed 82 cells (hold -1.5 ps after) and destroyed the wires of 164 nets.
Its first run extracted in the same session, which drops the router's
patches from the wires in memory, and its incremental route then met
706,403 markers; it was stopped. With the extraction in a session of its
own the route started clean but stopped after 18 minutes (2,210 markers at
90% of its first iteration) on DRT-1231, a register D pin without an access
point, and the retry that destroys such a net's wires did not match, since
the error that the router raises carries only its code. A second attempt that also destroyed the wires of
every net on a cell within a row of a change (1,334 more nets) stopped at the
same place on the same pin (``g_slice[2].u_events.entry_addr[175]/D``), so
that pin has no access point left at all once the changes are placed, and
the cause lies in the placement of the changes rather than in old wires. The
stage is left out of ``make signoff`` until that is found, and final 4 is
the route itself.

Sign-off
--------

`signoff run signoff/apiary_sf.toml -j 12 --record` on final 4:

::

  SIGNOFF FAIL apiary_sf (not signed off): 24 passed; failed: routing, slack,
  clocks; open: electrical
  fail pending/setup/*: nothing fails under the pending row ...: remove the row
  fail hold/func/FF: -0.002124 ns (at least 0), allocate_line[32]$_DFFE_PP_/QN
    to u_exclusion.g_bank[0].g_way[0].u_sram.u_macro/wd_in[17]; 2 of 19617
  fail slew/func/SS: 12 pins over; worst place6571/A 0.3294 ns (at most 0.32)

The routing, clock and setup failures were only the rows of signoff/pending
left from route 3, whose misses are closed. With those rows removed and the
two misses listed, the same command on the same database (recorded in
runs/signoff.csv) gave:

::

  SIGNOFF OPEN apiary_sf (not signed off): 26 passed; open: slack, electrical
  drop/VDD 1.478 % (at most 3), 10.3 mV; drop/VSS 1.3386 % (at most 3)
  slew/func/TT 26.033 ps (at most 60); port_skew/func/SS/clk 0.028987 ns

=====================  ==================  ==================
Figure                 route 3             final 4
=====================  ==================  ==================
Setup slack, slow      -66.5 ps            +30.3 ps
Hold slack, fast       -35.0 ps (SS)       -2.1 ps
Router markers         20                  0
Slew misses            8,986 pins          12 pins, 9 ps over
Clock-pin slew         60.9 ps (3 pins)    passes
Die area               28,457 um2          30,838 um2
Cell area (no taps)    8,896 um2           9,190 um2
Power (workload)       53.8 mW             56.7 mW
=====================  ==================  ==================

At the ECO clock (``scripts/eco_reach.tcl``, 1.0667 ns, the final stage's
extraction) final 4 has -14.0 ps of setup at 21 failing endpoints
(-91.4 ps in all), against -110.8 ps at 304 for route 3, so the ECO rounds
start within reach.

Our own checks (``make checks``): scan shift through all 16 chains PASS,
four-state PASS, clock report PASS, SLVT 0.6% PASS, design-review paths (R8
SRAM input hold -2.1 ps, the same path as sign-off's hold miss; S1 +64.6 ps;
R9 kill path +73.9 ps), floorplan check FAIL on one figure: the middle
channel is 68.4% full against at most 68.3% (ten points over the block's
58.3%), although it routed clean. ``scripts/cell_kinds.tcl`` did not run in
that pass because make stopped at the failing check; its figures above were
read by hand with the same script.

Not done
--------

The run was made through make from synthesis on in the existing build
folder, not from an empty one, so the clean-checkout ``make signoff`` of the
done criterion is still to be run. The ECO rounds, their sign-off and the
hand-off views are not started. Hold at the shift-chain hops takes 5,595
delay cells because the flow's 12 ps hold margin applies to them too,
where sign-off's shift mode passed route 3's chains without them; a smaller
margin for scan inputs is the next thing to try, since it would also lower
the 58.3% utilization.
