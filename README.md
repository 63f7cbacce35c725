# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

![routed layout, run final 4: SRAM columns in blue, cell density per 2.16 um bin, pins by side](runs/route4.png)

## Targets and results

Figures are from the closure pass at the frozen outline (runs place 4,
cts 5, route 4 and final 4, RTL of commit 0e99146, flow of commit c7032ad)
and its sign-off run (`signoff run signoff/apiary_sf.toml -j 12 --record`,
settings of commit c7032ad), unless the Run column says otherwise. Nothing is
signed off: the run ends SIGNOFF OPEN, with 26 checks passed and two open,
each listed in signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, base revision | 1.111 ns | setup +30.3 ps (slow); hold -2.1 ps (fast) at 2 SRAM inputs | sign-off, final 4 |
| Clock, ECO revision | 1.0667 ns | ECO not run; the base reads -14.0 ps at 21 endpoints there | final 4, scripts/eco_reach.tcl |
| Screen rate | 100% | 100% | bench, workload |
| Latency, accepted to answer or forward | 5 cycles | 5 | bench, latency |
| Coverage, lines and branches | 90% | 100% and 99.5% | sign-off, final 4 |
| Mutants, all and control | 85% and 70% | 100% and 95% | sign-off, final 4 |
| Die area | at most 30,900 um2 | 30,838 um2 (150.282 x 205.200 um) | sign-off, final 4 |
| Utilization, cells over core less macros | 56% | 58.3% routed (9,297 over 15,952 um2), 46.7% placed | final 4, scripts/check_floorplan.tcl; place 4 |
| Router markers | 0 | 0 | sign-off, final 4 |
| DRC deck markers (judged rules) | 0 | 0 on 68 of 336 windows | sign-off, final 4 |
| Slew, Liberty limit | 320 ps | 329 ps at 12 pins of one net | sign-off, final 4 |
| Clock-pin slew, typical | 60 ps | 26.0 ps | sign-off, final 4 |
| Port-register spread about the mean | 5% of the period | 29 ps | sign-off, final 4 |
| Register clock skew (own report) | 50 ps (own aim) | 48.1 ps slow, 52.9 ps fast | final 4, make checks |
| SLVT share of cells | 28% | 0.6% | final 4, scripts/vt_mix.tcl |
| Static IR drop per rail | 3% | VDD 1.48% (10.3 mV), VSS 1.34%, maps below (estimate, typical-only SRAM views) | sign-off, final 4 |
| Power at the workload (typical) | none set | 56.7 mW, 44.9 of it in the SRAMs (estimate, typical-only SRAM views) | sign-off, final 4 |
| Placed cells (plan) | about 48,000 | 61,791 (TRACKER_ENTRIES = 16) | sign-off, final 4 |
| Cells ceiling | 96,000 | 49,220 synthesized | sign-off, final 4 |

Static drop in 1 um squares at the workload's power, VDD and VSS (blue none,
red the worst), from `scripts/ir_map.py` on sign-off's node voltages:

![VDD drop](runs/route4_ir_VDD.png) ![VSS drop](runs/route4_ir_VSS.png)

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
tree (register skew 48 ps slow), routing to zero markers, setup at 1.111 ns,
GDS, IR drop, the full sign-off run, and CI through global placement.

Open:
- Hold misses by 2.1 ps at the fast corner at two inputs of one exclusion
  SRAM, and one net's 12 pins are 9 ps over the 320 ps slew limit. Both need
  the repair on the routed database (`make repair`), which is written but
  stopped on a router error (DRT-1231) in its incremental route and is not
  yet part of `make signoff`.
- The middle channel is 68.4% full against the floorplan check's 68.3%
  (ten points over the block), although it routed clean.
- The register skew at the fast corner is 52.9 ps against our aim of 50 ps.
- `make signoff` has not been run from an empty build folder with this flow;
  final 4 was built through make stage by stage in the existing folder.
- The ECO revision at 937.5 MHz and the hand-off views are not run yet.

The locked setup uncertainty for `clk` is a fixed 33.3 ps, while the
requirements ask for 3% of the period; the functional SDC takes the larger
of the two, so the base keeps 33.3 ps and the ECO revision 33.3 ps too.

Every miss stands in signoff/pending with its figure and cause. The block is
flat, so sign-off's levels check does not apply and its timing is the flat
timing of the whole block.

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
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run` on each and the project's own checks on each |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both revisions, in build/handoff |
| `make checks REVISION=base` (or `eco`) | the project's own checks on one revision: scan shift, four-state reset, clock tree, Vt mix, design-review paths, floorplan, cells by kind |
| `make model` | the Murphi protocol models (outside CI) |

Placement and the clock tree run at 4 threads and routing at 12, whatever
THREADS says, so that a run repeats. A full build takes about 2.5 hours, 1 hour 43 minutes of it in detailed
routing, and 25 GB of memory.

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a new checkout starts empty but keeps long results.

## Documents

doc/plan.rst is the specification, doc/interface.rst the port behaviour,
doc/pipeline.rst the internal pipeline, doc/design_review.rst the review
table, doc/protocol_models.rst the protocol models, and doc/integration.rst
what the chip owner must provide. runs/ has the table of runs and a record of
each, and runs/signoff.csv the figures of the recorded sign-off run.
