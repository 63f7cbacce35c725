# Apiary-SF

Apiary-SF is the snoop filter at a laptop GPU's coherent port. It screens CPU
snoops from the home agent against the eight L2 slices of the GPU: a snoop
outside the sixteen shared ranges, or one that the presence tables or the
exclusion cache show to be absent, is answered at once, and the rest go only to
the slices that may hold the line. The block is one flat level, `apiary_sf`,
in the ASAP7 kit, with 16 presence-table SRAMs (256x64) and 8 exclusion-cache
SRAMs (256x34), signed off at 900 MHz and taken to 937.5 MHz by a timing ECO
on the routed database.

Release 1.0 (tag v1.0) is commit 1366234: one `make signoff` from a clean clone of it,
with an empty build folder (run clean 1), gives **SIGNOFF PASS** for both
revisions, the base at 900 MHz and the ECO revision at 937.5 MHz, each also
passing `signoff run --release`. Of our own checks, every one passes on both
revisions but the floorplan check, which fails on the middle channel's
density (68.45% against at most 68%, listed under Open). Commit 8824f2e
changes placement (the middle channel is held to 85% during global
placement), so every figure below is of release 1.0 until the clean-checkout
build of that commit (run clean 2) is signed off.

![routed layout of the ECO revision, run clean 1: SRAM columns in blue, cell density per 2.16 um bin, pins by side](runs/eco1.png)

## Targets and results

Every figure below comes from run clean 1 at commit 1366234: the sign-off
runs of `make signoff SIGNOFF_FLAGS=--record` (figures in runs/signoff.csv)
and `make checks` on each revision. The base revision's route and final
stage came out identical to route 4 and final 7 of the earlier build (same
MD5 of the databases), so earlier records of final 7 describe it too.

| Target | Limit | Base, 900 MHz | ECO, 937.5 MHz | Measured by |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks (29 with --release) | PASS, 29 checks (30 with --release; frozen check included) | `signoff run` |
| Setup slack, slow | 0 or more | +31.3 ps at 1.111 ns | +4.6 ps at 1.0667 ns | sign-off |
| Hold slack, fast, func and shift | 0 or more | +8.7 ps | +9.6 ps | sign-off |
| Setup uncertainty | 3% of the period or more | 33.3 ps (3.0%) | 33.3 ps (3.1%) | constraints |
| Screen rate | 100% | 100% | 100% | sign-off (bench, workload) |
| Latency, accepted to answer or forward | 5 cycles | 5 | 5 | sign-off (bench, latency) |
| Coverage, lines and branches | 90% | 100% and 99.5% | same RTL | sign-off |
| Mutants, all and control | 85% and 70% | 100% and 95% | same RTL | sign-off |
| Die area | at most 30,900 um2 | 30,838 um2 (150.282 x 205.200 um) | same outline (frozen) | sign-off |
| Utilization, cells over core less macros | 56% | 58.35% (taps and buffers in, fill out) | 58.37% | scripts/check_floorplan.tcl |
| Router markers | 0 | 0 | 0 | sign-off |
| DRC deck markers (judged rules) | 0 | 0 on 68 of 336 windows | 0 on 68 of 336 windows | sign-off |
| Slew, Liberty limit | 320 ps | 309.9 ps worst (slow) | 304.9 ps | sign-off |
| Clock-pin slew, typical | 60 ps | 26.5 ps | 26.2 ps | sign-off |
| Port-register spread about the mean, func | 5% of the period | 33.0 ps of 55.6 | 32.9 ps of 53.3 | sign-off |
| Register clock skew | 50 ps at the slow corner (own aim) | 48.6 ps slow (54.1 ps fast) | 49.7 ps slow (54.7 ps fast) | scripts/clock_report.tcl |
| SLVT share of cells | 28% | 0.61% | 0.68% | scripts/vt_mix.tcl |
| ECO moves, all rounds | 3% of instances | none | 5 of 61,915 (0.01%) | eco/round1.tcl |
| Frozen at the late change | no change | none | 0 changes to ports, logic, clock tree, pins, pin order, outline, V7 to M9 | sign-off (frozen) |
| Static IR drop per rail | 3% | VDD 1.48%, VSS 1.34% | VDD 1.53%, VSS 1.37% | sign-off (estimate, typical-only SRAM views) |
| Power at the workload (typical) | none set | 56.7 mW, 44.9 in the SRAMs | 57.3 mW, 45.0 in the SRAMs | sign-off (estimate) |
| Placed cells (plan) | about 48,000 | 61,891 (TRACKER_ENTRIES = 16) | 61,920 | sign-off |
| Cells ceiling | 96,000 | 49,220 synthesized | same netlist | sign-off |
| Scan shift through all 16 chains, four-state reset | pass | pass | pass | scripts/scan_shift.sh, scripts/four_state.sh |
| Floorplan check | pass | fails: middle channel 68.45% of at most 68% | fails: 68.46% | scripts/check_floorplan.tcl |

Static drop of the ECO revision in 1 um squares at the workload's power,
VDD and VSS (blue none, red the worst), from `scripts/ir_map.py` on
sign-off's node voltages of run clean 1:

![VDD drop](runs/eco1_ir_VDD.png) ![VSS drop](runs/eco1_ir_VSS.png)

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
with its SRAM gaps and pin rules, placement, the clock tree, routing to zero
markers, the repair on the routed database, the base revision's sign-off at
1.111 ns, ECO round 1 and the ECO revision's sign-off at 1.0667 ns inside
the 3% move limit, the clean-checkout `make signoff` of both revisions
(run clean 1), the hand-off views of both revisions, and CI (.ci/run passed
with an empty HOME in a clean clone of commit 1366234).

Open:
- Our floorplan check fails on one figure in both revisions: the middle
  channel is 68.45% full (68.46% after the ECO) against at most 68%, ten
  points over the block's 58.35%, although it routes to zero markers, so
  `make signoff` exits non-zero. Two attempts so far, judged at the clock
  tree stage: chains in clock order (below) did not help; a partial
  placement blockage over the channel during global placement emptied it
  too far at 55% and 60% (east channel 70%), while at 85% every region
  stood inside its bound after the tree (middle 60.2%, east 65.8%) with
  setup and hold no worse. That setting is in the flow from commit
  8824f2e, whose clean-checkout build (run clean 2) is running (run record
  "Hold cells at the scan inputs and the middle channel").
- The register skew at the fast corner is 54.1 ps (54.7 ps after the ECO);
  our aim of 50 ps is set at the slow corner, where it is 48.6 (49.7) ps.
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
THREADS says, so that a run repeats: run clean 1 reproduced the earlier
build's route and final stage bit for bit. `make signoff` from a clean
checkout took 5 h 40 min in run clean 1: 3 h 22 min to the base revision's
GDS (two detailed routes of about 1.6 hours, route and final stage), 1 h
45 min for ECO round 1 (a third), and 33 min for both sign-offs and our
checks. A detailed route needs 27 GB of memory, so two cannot run side by
side on a 48 GB machine.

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
