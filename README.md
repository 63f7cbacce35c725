# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

![routed layout, run route 3](runs/route3.png)

## Targets and results

Figures are from the first full pass (runs cts 4, route 3 and the sign-off
run of route 3, RTL of commit 353e333, flow of commit e860ba6, sign-off settings
of commit e43da76) unless
the Run column says otherwise. Nothing is signed off: the sign-off run ends
SIGNOFF OPEN (24 checks passed, 4 open), with every miss listed in
signoff/pending.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, base revision | 1.111 ns | setup -66.5 ps (slow), hold -35 ps (func) and -61 ps (shift) | sign-off, route 3 |
| Clock, ECO revision | 1.0667 ns | not run | |
| Screen rate | 100% | 100% | bench, workload |
| Latency, accepted to answer or forward | 5 cycles | 5 | bench, latency |
| Coverage, lines and branches | 90% | 100% and 99.5% | sign-off, route 3 |
| Mutants, all and control | 85% and 70% | 100% and 95% | sign-off, route 3 |
| Utilization, cells over core less macros | 56% | 65.4% routed (8,896 over 13,595 um2), 55.4% placed | sign-off, route 3; place 3 |
| Router markers | 0 | 20 | sign-off, route 3 |
| DRC deck markers (judged rules) | 0 | 0 on 60 of 300 windows | sign-off, route 3 |
| Clock-pin slew, typical | 60 ps | 60.9 ps (3 pins over) | sign-off, route 3 |
| Port-register spread about the mean | 5% of the period | 37 ps | sign-off, route 3 |
| Register clock skew (own report) | none set | 114 ps slow, 89 ps fast | route 3, make checks |
| SLVT share of cells | 28% | 1.0% | route 3, scripts/vt_mix.tcl |
| Static IR drop per rail | 3% | VDD 1.21%, VSS 1.37% (9.6 mV), maps below (estimate, typical-only SRAM views) | sign-off, route 3 |
| Power at the workload (typical) | none set | 53.8 mW, 44.9 of it in the SRAMs (estimate, typical-only SRAM views) | sign-off, route 3 |
| Placed cells (plan) | about 48,000 | 61,370 (TRACKER_ENTRIES = 16) | sign-off, route 3 |
| Cells ceiling | 96,000 | 49,965 synthesized | sign-off, route 3 |

Static drop in 1 um squares at the workload's power, VDD and VSS (blue none,
red the worst), from `scripts/ir_map.py` on sign-off's node voltages:

![VDD drop](runs/route3_ir_VDD.png) ![VSS drop](runs/route3_ir_VSS.png)

## RTL freeze

The RTL is frozen at commit 353e333 (the files under rtl/ have not changed
since). After freeze an RTL change needs a reason from a report, a review or a
failing test. At freeze the bench has 12 runs, all passing, with 100% of lines
and 99.5% of branches covered and mutants caught at 100% (30 of 30) and 95%
(19 of 20 in control logic). The one survivor, `bypass_hit` stuck at 0 in
sf_exclusion.sv, needs a lookup displaced by an allocation of the same line,
which the home agent's rule never lets happen.

The standard-cell area of the routed design is 8,896 um2 (taps and buffers
included, fill excluded; sign-off of route 3), against the 7,500 um2 that the
outline was sized for, so the present core of 144.8 x 192.2 um is 65.4% full
by the plan's definition. At 56%, that area needs 15,886 um2 for cells and,
with the 14,236 um2 of macros, a core of 30,123 um2, which at 4:3 is 150.3 um
wide and 200.4 um tall. That outline is the die area goal from the freeze on,
and the next pass moves to it.

## Status

Closed: the specification and interface, the RTL (frozen), the testbench
(12 runs), the protocol models (every finding resolved, doc/protocol_models.rst),
placement on the designed floorplan, the clock tree (one slew miss),
routing to 20 markers, GDS, the full sign-off run, and CI through global
placement.

Open:
- Timing at 1.111 ns: setup misses by 66.5 ps on the S1 path from the range
  table to the presence SRAMs, and hold by 35 ps (scan input) and 61 ps
  (rst_n in shift mode) on port paths. These are to be repaired on the routed
  database.
- scan_en is one unbuffered net of 8,936 pins (slew far over the limit).
- Clock-pin slew is 60.9 ps at three pins against 60 ps.
- Routing leaves 20 markers, 12 of them because the SRAM stacks have no gap
  below rd_out[0]. Both need the new floorplan.
- The outline must grow to the die area goal above (65.4% full, not 56%).
- The ECO revision at 937.5 MHz and the hand-off views are not run yet.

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
| `make place`, `make route`, `make final` | the flow up to each stage, with a checkpoint per stage in build/apiary_sf |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make eco` | the timing ECO rounds on the routed database, to 937.5 MHz |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both revisions |
| `make checks` | the project's own checks: scan shift, four-state reset, clock tree, Vt mix, design-review paths |
| `make model` | the Murphi protocol models (outside CI) |

Placement and the clock tree run at 4 threads and routing at 12, whatever
THREADS says, so that a run repeats. A full build takes about 2.5 hours, most
of it in detailed routing, and 25 GB of memory.

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a new checkout starts empty but keeps long results.

## Documents

doc/plan.rst is the specification, doc/interface.rst the port behaviour,
doc/pipeline.rst the internal pipeline, doc/design_review.rst the review
table, doc/protocol_models.rst the protocol models, and doc/integration.rst
what the chip owner must provide. runs/ has the table of runs and a record of
each, and runs/signoff.csv the figures of the recorded sign-off run.
