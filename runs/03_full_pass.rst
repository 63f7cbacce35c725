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
