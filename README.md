# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

Release 1.2 (tag v1.2) is the commit that records run clean 7: one `make
signoff SIGNOFF_FLAGS=--record` from a clean clone of commit 3bdbadb, with
an empty build folder, gives **SIGNOFF PASS** for both revisions, the base
at 900 MHz and the ECO revision at 937.5 MHz, each also passing `signoff
run --release`, and every one of our own checks passes on both, so `make
signoff` exits with 0. Commits after 3bdbadb change run records and
documents only. Release 1.2 recovers area and power from release 1.1 (tag
v1.1, commit a609687) with the RTL, outline, pins, macros and power grid
unchanged: the clock tree is built on the clock port's net alone, with
each clock gate copy driving its registers, the scan chains are reordered
by clock leaf after the tree, hold is repaired with margins by stage taken
from the measured estimate error, and the middle-channel blockage is gone
(run record "Area and power recovery: release 1.2").

![routed layout of the base revision, run clean 7: SRAM columns in blue, cell density per 2.16 um bin, pins by side](runs/clean7_base.png)

## Targets and results

Every figure below comes from run clean 7 of commit 3bdbadb: the sign-off
runs of `make signoff SIGNOFF_FLAGS=--record` (figures in runs/signoff.csv),
`signoff run --release` on each revision, `make checks` on each revision
and `scripts/hold_census.tcl` on the base, as in the run record. Release
1.1's figure (run clean 3) follows in brackets where it moved.

| Target | Limit | Base, 900 MHz | ECO, 937.5 MHz | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (29 with --release) | PASS, 29 checks (30 with --release; frozen check included) | `signoff run` |
| Setup slack, slow | 0 or more | +8.0 ps at 1.111 ns (+28.8) | +11.5 ps at 1.0667 ns (+4.7) | sign-off |
| Hold slack, fast, func and shift | 0 or more | +3.8 ps (+11.8) | +3.4 ps (+11.9) | sign-off |
| Setup uncertainty | 3% of the period or more | 33.3 ps (3.0%) | 33.3 ps (3.1%) | constraints |
| Screen rate | 100% | 100% | 100% | sign-off (bench, workload) |
| Latency, accepted to answer or forward | 5 cycles | 5 | 5 | sign-off (bench, latency) |
| Coverage, lines and branches | 90% | 100% and 99.5% | same RTL | sign-off |
| Mutants, all and control | 85% and 70% | 100% and 95% | same RTL | sign-off |
| Die area | at most 30,900 um2 | 30,838 um2 (150.282 x 205.200 um) | same outline (frozen) | sign-off |
| Utilization, cells over core less macros | at most 56% | 49.76% (58.86%) | 49.77% (58.86%) | scripts/check_floorplan.tcl |
| Hold delay cells | at most 3,000 | 2,265 (8,359) | 2,278 (8,360) | scripts/cell_kinds.tcl |
| Clock cell area | at most 600 um2 | 105.4 um2 in 766 cells (847.1 in 2,732) | 105.4 um2 | scripts/cell_kinds.tcl |
| Cell area | below 8,700 um2 | 7,831.0 um2 (9,282.8) | 7,832.4 um2 | sign-off |
| Power at the workload (typical) | below 56.1 mW | 54.3 mW (56.1), 44.9 in the SRAMs, clock 4.4 (6.1) | 54.7 mW (56.6), clock 4.6 | sign-off (estimate) |
| Router markers | 0 | 0 | 0 | sign-off |
| DRC deck markers (judged rules) | 0 | 0 on 68 of 336 windows | 0 on 68 of 336 windows | sign-off |
| Slew, Liberty limit | 320 ps | 284.8 ps worst (slow; 281.7) | 279.2 ps (306.9) | sign-off |
| Clock-pin slew, typical | 60 ps | 46.4 ps (27.5) | 46.6 ps (27.9) | sign-off |
| Port-register spread about the mean, func | 5% of the period | 16.9 ps of 55.6 (21.5) | 16.5 ps of 53.3 (22.3) | sign-off |
| Register clock skew | 50 ps at both corners (own aim) | 37.3 ps slow, 29.8 ps fast (40.5, 34.0) | 37.1 ps slow, 29.7 ps fast (39.9, 34.8) | scripts/clock_report.tcl |
| SLVT share of cells | 28% | 0.2% (105 cells; 0.6%) | 0.2% (117 cells; 0.7%) | scripts/vt_mix.tcl |
| ECO moves, all rounds | 3% of instances | none | 1 of 53,645 (0.00%) | eco/round1.tcl |
| Frozen at the late change | no change | none | 0 changes to ports, logic, clock tree, pins, pin order, outline, V7 to M9 | sign-off (frozen) |
| Static IR drop per rail | 3% | VDD 0.99%, VSS 1.20% (1.02, 1.21) | VDD 1.00%, VSS 1.20% (1.03, 1.21) | sign-off (estimate, typical-only SRAM views) |
| Placed cells (plan) | about 48,000 | 53,621 (61,943) | 53,634 (61,944) | sign-off |
| Cells ceiling | 96,000 | 49,220 synthesized | same netlist | sign-off |
| Scan shift through all 16 chains, four-state reset | pass | pass | pass | scripts/scan_shift.sh, scripts/four_state.sh |
| Floorplan check | pass | passes: middle channel 56.40% of at most 60%, east 54.21% (60.99, 66.70) | passes: 56.40% and 54.23% | scripts/check_floorplan.tcl |

Static drop of the base revision in 1 um squares at the workload's power,
VDD and VSS (blue none, red the worst), from `scripts/ir_map.py` on
sign-off's node voltages of run clean 7:

![VDD drop](runs/clean7_base_ir_VDD.png) ![VSS drop](runs/clean7_base_ir_VSS.png)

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
(12 runs), the protocol models (every finding resolved), the frozen outline
with its SRAM gaps and pin rules, placement without a channel blockage,
the clock tree (register skew inside the 50 ps aim at both corners, 105 um2
of clock cells), the scan chains reordered by clock leaf, hold repair by
stage margins (2,265 hold cells), routing to zero markers, the repair on
the routed database, the base revision's sign-off at 1.111 ns, ECO round 1
and the ECO revision's sign-off at 1.0667 ns inside the 3% move limit, our
own checks on both revisions, the clean-checkout `make signoff` of both
revisions (run clean 7), the hand-off views of both revisions, and CI
(.ci/run passed with an empty HOME in a clean clone of commit 236fc08,
which records run clean 7, in 14 min).

Open:
- 551 hold cells sit behind input ports, whose budgets are measured from
  the mean register clock arrival while the port flops are clocked up to
  42 ps later. Clocking those flops earlier, within sign-off's port spread,
  was not tried.
- ECO round 1 repairs setup without rebuffering: in run clean 2,
  rebuffering stopped the repair with RSZ-0074 on one net whose tree from
  the global routes reached one of its seven pins (run record "Run clean
  2: the middle channel held during placement"). Round 1 needs only swaps,
  sizing and splits, so the cause inside the resizer was not pursued.
- Run clean 4 met one M4 spacing error beside a presence macro that the
  flow's router did not report; runs clean 6 and 7 routed clean in
  sign-off, and the cause was not found (run record "Area and power
  recovery: release 1.2").
- The ECO revision's equivalence is judged with `scan_en` at 0, as the
  base's is; its scan path is checked by our scan shift of the ECO netlist.

The locked setup uncertainty for `clk` is a fixed 33.3 ps, while the
requirements ask for 3% of the period; the functional SDC takes the larger
of the two, so the base keeps 33.3 ps and the ECO revision 33.3 ps too (3%
of 1.0667 ns would be 32.0 ps).

The block is flat, so sign-off's levels check does not apply and its timing
is the flat timing of the whole block.

## Using it

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. The protocol models need rumur (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: specification lock, design description, bench, coverage and mutants, the flow through global placement with its checks, early constraint checks, and the floorplan and scan chain check on the placed database |
| `make place`, `make route`, `make final` | the flow up to each stage, with a checkpoint per stage in build/apiary_sf; the final stage repairs slew, setup and hold on the route's own extraction and routes again |
| `make eco` | the timing ECO rounds on the routed base database, to 937.5 MHz, in build/apiary_sf_eco |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run` on each (with `SIGNOFF_FLAGS="--record"` it writes the figures to runs/signoff.csv) and the project's own checks on each |
| `make handoff` | GDS, netlist, LEF, Liberty, SPEF and SDC of both revisions, in build/handoff |
| `make checks REVISION=base` (or `eco`) | the project's own checks on one revision: scan shift, four-state reset, clock tree, Vt mix, design-review paths, floorplan, cells by kind |
| `make model` | the Murphi protocol models (outside CI) |
| `DESIGN=apiary_sf BUILD=build/apiary_sf openroad -exit scripts/hold_census.tcl` | hold cells of the routed base by endpoint kind and clock relation, and scan links by relation |

Placement and the clock tree run at 4 threads and routing at 12, whatever
THREADS says, so that a run repeats. `make signoff` from a clean checkout
took 2 h 28 min in run clean 7: 1 h 14 min to the base revision's GDS
(route and final stage of about half an hour each), 39 min for ECO round
1, and 35 min for both sign-offs and our checks, with other runs sharing
the machine for its first half hour. A detailed route needs 24 GB of
memory, so two cannot run side by side on a 48 GB machine.

build/ should be a link to a folder outside the checkout (for example under
/var/cache), so that a new checkout starts empty but keeps long results.

## Documents

- "Apiary-SF specification" (doc/plan.rst), "Apiary-SF interface"
  (doc/interface.rst), "Snoop pipeline and table updates" (doc/pipeline.rst),
  "Apiary-SF design review" (doc/design_review.rst), "Protocol models"
  (doc/protocol_models.rst), and "Integration notes" (doc/integration.rst),
  which says what the chip owner must provide and what each hand-off view
  holds.
- runs/: the table of runs ("Runs") and a record of each; runs/signoff.csv
  holds the figures of the recorded sign-off runs of both revisions.
