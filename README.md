# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

Release 1.3 (tag v1.3) is the commit that records run clean 8. Its layout
of both revisions was built by `make eco` from a clean clone, with the RTL
and flow of commit 5bcff84, and `make signoff SIGNOFF_FLAGS=--record` at
commit 936fa8a, whose layout inputs are the same, gives **SIGNOFF PASS**
for both revisions, the base at 900 MHz and the ECO revision at 937.5 MHz,
each also passing `signoff run --release`. Every one of our own checks
passes on both, so `make signoff` exits with 0. Commits after 936fa8a
change run records and documents only. Release 1.3 differs from release
1.2 (tag v1.2, commit fa79ebe) in one RTL change: a tracker entry ignores
slice answers in its first two cycles, so a stray answer in the cycle of a
forward, or the cycle before, is ignored as the interface requires (run
record "Stray slice answers: release 1.3").

![routed layout of the base revision, run clean 8: SRAM columns in blue, cell density per 2.16 um bin, pins by side](runs/clean8_base.png)

## Targets and results

Every figure below comes from run clean 8 at commit 936fa8a: the sign-off
runs of `make signoff SIGNOFF_FLAGS=--record` (figures in runs/signoff.csv),
`signoff run --release` on each revision and `make checks` on each
revision, as in the run record. Release 1.2's figure (run clean 7) follows
in brackets where it moved.

| Target | Limit | Base, 900 MHz | ECO, 937.5 MHz | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (29 with --release) | PASS, 29 checks (30 with --release; frozen check included) | `signoff run` |
| Setup slack, slow | 0 or more | +44.6 ps at 1.111 ns (+8.0) | +6.3 ps at 1.0667 ns (+11.5) | sign-off |
| Hold slack, fast, func and shift | 0 or more | +1.6 ps (+3.8) | +4.7 ps (+3.4) | sign-off |
| Setup uncertainty | 3% of the period or more | 33.3 ps (3.0%) | 33.3 ps (3.1%) | constraints |
| Screen rate | 100% | 100% | 100% | sign-off (bench, workload) |
| Latency, accepted to answer or forward | 5 cycles | 5 | 5 | sign-off (bench, latency) |
| Coverage, lines and branches | 90% | 100% (495 of 495) and 99.5% (191 of 192) | same RTL | sign-off |
| Mutants, all and control | 85% and 70% | 100% and 95% | same RTL | sign-off |
| Die area | at most 30,900 um2 | 30,838 um2 (150.282 x 205.200 um) | same outline (frozen) | sign-off |
| Utilization, cells over core less macros | at most 56% | 50.65% (49.76%) | 50.66% (49.77%) | scripts/check_floorplan.tcl |
| Hold delay cells | at most 3,000 | 2,557 (2,265) | 2,570 (2,278) | scripts/cell_kinds.tcl |
| Clock cell area | at most 600 um2 | 109.0 um2 in 794 cells (105.4 in 766) | 109.0 um2 | scripts/cell_kinds.tcl |
| Cell area | below 8,700 um2 | 7,973.2 um2 (7,831.0) | 7,974.6 um2 (7,832.4) | sign-off |
| Power at the workload (typical) | below 56.1 mW | 54.5 mW (54.3), 45.0 in the SRAMs, clock 4.5 (4.4) | 54.9 mW (54.7), clock 4.7 (4.6) | sign-off (estimate) |
| Router markers | 0 | 0 | 0 | sign-off |
| DRC deck markers (judged rules) | 0 | 0 on 68 of 336 windows | 0 on 68 of 336 windows | sign-off |
| Slew, Liberty limit | 320 ps | 293.9 ps worst (slow; 284.8) | 287.9 ps (279.2) | sign-off |
| Clock-pin slew, typical | 60 ps | 46.5 ps (46.4) | 46.3 ps (46.6) | sign-off |
| Port-register spread about the mean, func | 5% of the period | 29.1 ps of 55.6 (16.9) | 29.5 ps of 53.3 (16.5) | sign-off |
| Register clock skew | 50 ps at both corners (own aim) | 49.7 ps slow, 41.3 ps fast (37.3, 29.8) | **50.2 ps slow** (over the aim), 41.8 ps fast (37.1, 29.7) | scripts/clock_report.tcl |
| SLVT share of cells | 28% | 0.2% (97 cells; 105) | 0.2% (103 cells; 117) | scripts/vt_mix.tcl |
| ECO moves, all rounds | 3% of instances | none | 1 of 54,391 (0.00%) | eco/round1.tcl |
| Frozen at the late change | no change | none | 0 changes to ports, logic, clock tree, pins, pin order, outline, V7 to M9 | sign-off (frozen) |
| Static IR drop per rail | 3% | VDD 0.99%, VSS 1.21% (0.99, 1.20) | VDD 1.00%, VSS 1.23% (1.00, 1.20) | sign-off (estimate, typical-only SRAM views) |
| Placed cells (plan) | about 48,000 | 54,367 (53,621) | 54,380 (53,634) | sign-off |
| Cells ceiling | 96,000 | 49,684 synthesized (49,220) | same netlist | sign-off |
| Scan shift through all 16 chains, four-state reset | pass | pass | pass | scripts/scan_shift.sh, scripts/four_state.sh |
| Floorplan and scan chain check | pass | passes: 16 chains of 550 to 551 flops, middle channel 55.28% and east 55.57% of at most 61% | passes: 55.30% and 55.58% | scripts/check_floorplan.tcl |

Static drop of the base revision in 1 um squares at the workload's power,
VDD and VSS (blue none, red the worst), from `scripts/ir_map.py` on
sign-off's node voltages of run clean 8:

![VDD drop](runs/clean8_base_ir_VDD.png) ![VSS drop](runs/clean8_base_ir_VSS.png)

## RTL freeze

The RTL is frozen at commit 96e9229. It was first frozen at commit 353e333,
and two changes came after that, each with its reason: commit 0e99146
took the range compare out of the presence macros' enables, after the
sign-off report of route 3 showed that path at -66.5 ps (design review
cases 3.1 to 3.4), and commit 96e9229 holds slice answers off for a
tracker entry's first two cycles, after the bench's stray-answer cases
failed (run record "Stray slice answers: release 1.3"). After freeze an
RTL change needs a reason from a report, a review or a failing test. The
bench has 12 runs, all passing, and the one mutant that survives,
`bypass_hit` stuck at 0 in sf_exclusion.sv, needs a lookup displaced by an
allocation of the same line, which the home agent's rule never lets
happen.

The outline was fixed at the first freeze from the routed cell area of route
3 (8,896 um2, taps and buffers included, fill excluded): at 56% and 4:3 the
core is 150.282 x 200.880 um, a die of 30,838 um2 against the goal of at most
30,900 um2. The outline did not move with the RTL changes.

## Status

Closed: the specification and interface, the RTL (frozen), the testbench
(12 runs), the protocol models (every finding resolved), the frozen outline
with its SRAM gaps and pin rules, placement without a channel blockage,
the clock tree (109 um2 of clock cells), the scan chains reordered by clock
leaf, hold repair by stage margins (2,557 hold cells), routing to zero
markers, the repair on the routed database, the base revision's sign-off
at 1.111 ns, ECO round 1 and the ECO revision's sign-off at 1.0667 ns
inside the 3% move limit, our own checks on both revisions, the
clean-checkout build and `make signoff` of both revisions (run clean 8),
the hand-off views of both revisions, and CI (.ci/run passed with an empty
HOME in a clean clone of commit e73a87f, which records run clean 8, in 15
min).

Open:
- Register skew is 49.7 ps in the base and 50.2 ps in the ECO revision at
  the slow corner, against our own aim of 50 ps (sign-off sets no limit).
  Two ungated leaf buffers arrive 25 to 29 ps after the mean; why the tree
  builder left them late was not investigated.
- 641 hold cells sit behind input ports (551 in run clean 7), because the
  port budgets are measured from the mean register clock arrival while the
  clocks of the flops behind them arrive 35 ps later on average at the fast
  corner. Clocking those flops earlier, within sign-off's port spread, was
  not tried.
- ECO round 1 repairs setup without rebuffering: in run clean 2,
  rebuffering stopped the repair with RSZ-0074 on one net whose tree from
  the global routes reached one of its seven pins (run record "Run clean
  2: the middle channel held during placement"). Round 1 needs only swaps,
  sizing and splits, so the cause inside the resizer was not pursued.
- Run clean 4 met one M4 spacing error beside a presence macro that the
  flow's router did not report; runs clean 6 to 8 routed clean in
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
THREADS says, so that a run repeats. From a clean checkout, run clean 8
took 1 h 15 min to the base revision's GDS (route and final stage of about
half an hour each), 36 min for ECO round 1, and 36 min for both sign-offs
and our checks, with CI and other work sharing the machine. A detailed route needs 24 GB of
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
