# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

![routed layout, run final 7: SRAM columns in blue, cell density per 2.16 um bin, pins by side](runs/final7.png)

## Targets and results

Base revision (900 MHz): **SIGNOFF PASS**, 29 checks passed, in the release
sign-off (`signoff run signoff/apiary_sf.toml --release`) of run clean 1: a
`make signoff` from a clean clone of commit 1366234 with an empty build
folder, whose route and final stage came out identical to route 4 and
final 7 (same MD5 of the databases), so final 7's figures below are the
clean build's. ECO revision (937.5 MHz): round 1 of the same run is routing;
its sign-off is not in yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, base revision | 1.111 ns | setup +31.3 ps (slow), hold +8.7 ps (fast) | sign-off, final 7 |
| Clock, ECO revision | 1.0667 ns | ECO not run; route 4 read -14.0 ps at 21 endpoints there | final 4, scripts/eco_reach.tcl |
| Screen rate | 100% | 100% | sign-off, final 7 (bench, workload) |
| Latency, accepted to answer or forward | 5 cycles | 5 | sign-off, final 7 (bench, latency) |
| Coverage, lines and branches | 90% | 100% and 99.5% | sign-off, final 7 |
| Mutants, all and control | 85% and 70% | 100% and 95% | sign-off, final 7 |
| Die area | at most 30,900 um2 | 30,838 um2 (150.282 x 205.200 um) | sign-off, final 7 |
| Utilization, cells over core less macros | 56% | 58.35% routed (taps and buffers in, fill out) | final 7, scripts/check_floorplan.tcl |
| Router markers | 0 | 0 | sign-off, final 7 |
| DRC deck markers (judged rules) | 0 | 0 on 68 of 336 windows | sign-off, final 7 |
| Slew, Liberty limit | 320 ps | 309.9 ps worst (slow) | sign-off, final 7 |
| Clock-pin slew, typical | 60 ps | 26.5 ps | sign-off, final 7 |
| Port-register spread about the mean | 5% of the period (55.6 ps) | 38.4 ps | sign-off, final 7 |
| Register clock skew (own report) | 50 ps at the slow corner (own aim) | 48.6 ps slow (54.1 ps fast) | final 7, make checks |
| SLVT share of cells | 28% | 0.61% | final 7, scripts/vt_mix.tcl |
| Static IR drop per rail | 3% | VDD 1.48% (10.35 mV), VSS 1.34% (estimate, typical-only SRAM views) | sign-off, final 7 |
| Power at the workload (typical) | none set | 56.7 mW, 44.9 of it in the SRAMs (estimate, typical-only SRAM views) | sign-off, final 7 |
| Placed cells (plan) | about 48,000 | 61,891 (TRACKER_ENTRIES = 16) | sign-off, final 7 |
| Cells ceiling | 96,000 | 49,220 synthesized | sign-off, final 7 |

Static drop in 1 um squares at the workload's power, VDD and VSS (blue none,
red the worst), from `scripts/ir_map.py` on sign-off's node voltages of
final 7:

![VDD drop](runs/final7_ir_VDD.png) ![VSS drop](runs/final7_ir_VSS.png)

## RTL freeze

The RTL is frozen at commit 0e99146 (the files under rtl/ have not changed
since). It was first frozen at commit 353e333; the one change after that
came from the sign-off report of route 3, whose worst setup path ran from the
range table through the range compare to the enables of all 16 presence
SRAMs (-66.5 ps at 1.111 ns). The macro enables now leave the range compare
out, and an out-of-range snoop with free banks reads the macros and discards
the result (design review cases 3.1 to 3.4, reviewed by a reviewer with no
part in the change). After freeze an RTL change needs a reason from a report,
a review or a failing test. The bench has 12 runs, all passing, with 100% of
lines and 99.5% of branches covered and mutants caught at 100% (30 of 30) and
95% (19 of 20 in control logic). The one survivor, `bypass_hit` stuck at 0 in
sf_exclusion.sv, needs a lookup displaced by an allocation of the same line,
which the home agent's rule never lets happen.

The outline was fixed at the first freeze from the routed cell area of route
3 (8,896 um2, taps and buffers included, fill excluded): at 56% and 4:3 the
core is 150.282 x 200.880 um, a die of 30,838 um2 against the goal of at most
30,900 um2. The outline did not move with the RTL change.

## Status

Closed: the specification and interface, the RTL (frozen), the testbench
(12 runs), the protocol models (every finding resolved, doc/protocol_models.rst),
the frozen outline with its SRAM gaps and pin rules, placement, the clock
tree (register skew 48.6 ps slow), routing to zero markers, the repair on the
routed database, setup and hold at 1.111 ns, slew, GDS, IR drop, and the base
revision's sign-off (SIGNOFF PASS with --release on run clean 1, a clean
checkout of commit 1366234 identical to final 7). CI through global placement
(.ci/run passed with an empty HOME in a clean clone of commit 1366234).

Open:
- The ECO revision at 937.5 MHz: round 1 (29 cells added, 4 resized, 44
  Vt swaps, 5 moved; the flow read +10.1 ps before routing) is being routed
  in run clean 1; its sign-off, own checks and hand-off views are not in
  yet. Each round costs a full detailed route (about 1.5 hours), because
  the detailed router rips up a routed block whatever changed (run record
  "Repair on the routed database").
- Our floorplan check fails on one figure: the middle channel is 68.45% full
  against at most 68% (ten points over the block's 58.35%), although it
  routed to zero markers.
- The register skew at the fast corner is 54.1 ps; our aim of 50 ps is set at
  the slow corner, where it is 48.6 ps.
- 8,449 hold delay cells, 5,914 of them before scan inputs: the hold check
  of a chain link sees the capture clock up to 85 ps after the launch on the
  routed tree, and without those cells 2,606 scan inputs would fail shift
  hold. Chains in clock order after the tree did not help, and a repair of
  them on the routed database stalled (run record "Hold cells at the scan
  inputs and the middle channel"); they are 6.5 points of the middle
  channel's 68.45%.

The locked setup uncertainty for `clk` is a fixed 33.3 ps, while the
requirements ask for 3% of the period; the functional SDC takes the larger
of the two, so the base keeps 33.3 ps and the ECO revision 33.3 ps too.

The block is flat, so sign-off's levels check does not apply and its timing
is the flat timing of the whole block.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need rumur (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: specification lock, bench and mutants, the flow through global placement, early constraint checks, floorplan check |
| `make place`, `make route`, `make final` | the flow up to each stage, with a checkpoint per stage in build/apiary_sf; the final stage repairs slew, setup and hold on the route's own extraction and routes again |
| `make eco` | the timing ECO rounds on the routed base database, to 937.5 MHz, in build/apiary_sf_eco |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run` on each (with `SIGNOFF_FLAGS="--record"` it writes the figures to runs/signoff.csv) and the project's own checks on each |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both revisions, in build/handoff |
| `make checks REVISION=base` (or `eco`) | the project's own checks on one revision: scan shift, four-state reset, clock tree, Vt mix, design-review paths, floorplan, cells by kind |
| `make model` | the Murphi protocol models (outside CI) |

Placement and the clock tree run at 4 threads and routing at 12, whatever
THREADS says, so that a run repeats. A build of the base revision takes about 4 hours, two detailed routes of
about 1.6 hours each (route and final stage) among them, and 27 GB of
memory, so two routes cannot run side by side on a 48 GB machine.

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a new checkout starts empty but keeps long results.

## Documents

doc/plan.rst is the specification, doc/interface.rst the port behaviour,
doc/pipeline.rst the internal pipeline, doc/design_review.rst the review
table, doc/protocol_models.rst the protocol models, and doc/integration.rst
what the chip owner must provide. runs/ has the table of runs and a record of
each, and runs/signoff.csv the figures of the recorded sign-off run.
