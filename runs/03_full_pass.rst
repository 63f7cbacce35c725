First full pass
===============

Runs cts 4, route 2 and route 3 take the placement of place 3 (RTL of commit
353e333, unchanged since and frozen) through a new clock tree, routing, GDS
and the full sign-off run. The synthesis, floorplan and placement
checkpoints are those of place 3, whose scripts and settings are unchanged.

Clock tree
----------

The tree of cts 3 left three faults: leaf nets behind the clock gates up to
100 um across, because the registers of one gate are scattered (the range
table pairs, for example), which put 95 ps of slew on register clock pins;
the SRAM clock copies hung on a mid-level net, with 177 ps at its far end;
and 85 ps of spread between the SRAM clocks. Cluster size and diameter
were tried at 12 and 20 um (with the gates clustered at most 30 um across) on
the same placement, and made it worse (register skew 136 ps, and hold repair
stopped at -56 ps), so they stay at 20 and 40 um. The tree stage now splits
every last-level clock net wider than 40 um between its buffer and a copy,
and gives each SRAM a BUFx4f beside its clock pin, driven from the nearest
register leaf.

Our clock report (`scripts/clock_report.tcl`, placement estimates, ps):

=================================  ==========  ==========
Figure                             cts 3       cts 4
=================================  ==========  ==========
Register skew, slow                102.8       130.2
Register skew, fast                76.3        100.7
SRAM skew, slow                    84.8        55.6
Worst register clock-pin slew      94.7        82.9
Worst slew on any tree pin         176.9       155.7
Hold buffers                       137         778
Setup WNS / hold WNS after repair  +0.6 / -4.2 +1.4 / +11.3
=================================  ==========  ==========

Slew and the SRAM spread improved, but the splits made the register skew
worse, which costs hold buffers, and slew is still over the 60 ps that
sign-off allows.

Routing
-------

Route 1 spent half an hour an iteration on M2 and M3. Global routing now
takes layer reductions of 0.65 on M2 and 0.5 on M3 (0.25 to 0.1 above),
tried on cts 3 at global route first: no overflow, with M2 at 61% and M3 at
64% of their reduced resources and wire moved up to M4 to M7. The first
iteration of route 2 took 27 minutes (34 before) and left 15,211 markers
(18,979 before).

Route 2 then went 2,113, 1,421, 114, 38, 29, 23, 20 and reached 12 after 18
iterations, where it stayed for nine more at four minutes each. Every one of
the 12 is the same fault:

::

  violation type: Metal Spacing
    srcs: inst:g_slice\[6\].u_presence.g_bank\[1\].u_sram.u_macro
          net:g_slice\[4\].u_presence.g_bank\[1\].u_sram.read_data\[0\]
    bbox = (51.2120, 44.1600) - (51.2360, 44.2080) on Layer M4

The macros of a column are stacked without a gap, and pin rd_out[0] lies
48 nm above the bottom edge of each SRAM, so any wire or via on it is too
close to the obstruction of the macro below. No route can clear it: the
floorplan must leave a gap between stacked macros (or turn the lower one
over). Mending it means a new floorplan and placement, so it goes into the
next pass, together with the outline of the RTL freeze. Route 2 was stopped, and route 3 repeats it
with the router stopped after eight iterations, keeping what is left for
sign-off's routing check.

Route 3 and the final stage
---------------------------

Route 3 (12 threads, 1 hour 50 minutes to the end of routing) repeated
route 2 exactly up to iteration 7 and stopped there with 20 markers: the 12
of the SRAM stacks, 7 on M6 beside the VDD straps at the slice pins of the
east edge, and 1 on M3. Extraction then gave slack well short of the
global-route estimate:

::

  Startpoint: u_ingress.u_range_table.g_pair[9].limit[30]$_DFF_P_
  Endpoint: g_slice[1].u_presence.g_bank[1].u_sram.u_macro
                              -66.5   slack (VIOLATED)

The S1 issue path fans the range compare out to the chip enables of all 16
presence SRAMs, and the extracted wires of that fan-out are longer than the
global route's. Hold misses only at ports (scan_in to SI, and rst_n in shift
mode), which the flow repairs on estimated wires and in func mode only.

The first sign-off run found 8,438 repair and fill cells of the routing
stage without supply connections in the database, which stopped the IR
analysis. The final stage now ties them (it reads the routed database
again, so routing was not repeated).

Sign-off
--------

`signoff run signoff/apiary_sf.toml -j 10 --record` on route 3 (15 minutes)
ended SIGNOFF FAIL with 20 checks passed, among them drc, lvs, equiv, rtl,
gatesim, bench, coverage, mutants, power, corners, sdc, constrained and
exceptions.

=============  ===========================================================
Check          Result on route 3
=============  ===========================================================
slack          setup -66.5 ps (func, slow), 10 endpoints; hold -35 ps
               (func, slow, scan_in[11]) and -61 ps (shift, slow, rst_n)
electrical     scan_en, 8,936 pins on one unbuffered net
clocks         slew 60.9 ps at 3 clock pins at typical (60 allowed); port
               registers within 37 ps of the mean, passed
routing        20 markers (12 M4, 7 M6, 1 M3)
grid, ir       8,438 cells without supply connections (mended, see above);
               then 6 VSS feed points above the M9 straps, since the
               outline had changed since they were made (made again)
structure      slice tag bit 4 constant (16 tracker entries), now listed
crossings      the shift-mode reset entry matched nothing, now removed
=============  ===========================================================

With both mended, the drop is 1.21% on VDD and 1.37% (9.6 mV) on VSS
against 3%, at 53.8 mW (44.9 mW in the SRAMs, from the specification's
figures). The worst drop is along the west exclusion column and the west end
of the middle channel (runs/route3_ir_VDD.png and route3_ir_VSS.png).

Design-review runs on route 3 (`scripts/review_paths.tcl`, extracted
parasitics): the worst SRAM input hold is +5.2 ps at the fast corner (R8),
the S1 path is the -66.5 ps above (R8), and the kill path from the fill
window to forward_kill has +193.7 ps at the slow corner (R9). Region
densities at placement (R5): channel A 39.3%, B 47.6%, C 48.0%, east
61.2%, middle 57.2%, all inside the 35 to 65% band.

Our own checks on route 3 (`make checks`): the scan shift passes through
all 16 chains of the final netlist, the four-state run passes, the clock
report gives a register skew of 114 ps (slow) and 89 ps (fast) with 64 ps of
clock-pin slew at the slow corner, and SLVT is 1.0% of cells.

After both repairs the full run was made again and recorded
(`signoff run signoff/apiary_sf.toml -j 10 --record`, 13 minutes, into
runs/signoff.csv). It ends SIGNOFF OPEN: 24 checks pass, and slack,
electrical, clocks and routing are open with the figures above, each with a
row in signoff/pending.

Not run: the ECO revision at 937.5 MHz, the hand-off views, and a timing
repair of the base revision on the routed database.
