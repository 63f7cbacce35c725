Hold cells at the scan inputs and the middle channel
====================================================

Our floorplan check fails final 7 on one figure: the middle channel is
68.45% full against at most 68% (ten points over the block's 58.35%). This
record finds what fills it and follows two attempts to fix it; the second,
in the flow from commit 8824f2e, passes in run clean 2. Until that section,
every measurement is on final 7 (``build/apiary_sf/6_final.odb`` and its
extraction) or on the clock tree stage of the same build; the scripts were
scratch sessions and are not kept, except the attempts, which are on the
branches named.

What fills the middle channel
-----------------------------

Cells whose centre lies in the middle channel (3,615 um2), by the names that
each flow step gives (as ``scripts/cell_kinds.tcl`` sorts them):

========  ======  ========  ===============
Kind      Cells   um2       Points of 68.45
========  ======  ========  ===============
netlist   11,924  1,886.3   52.17
clock        858    261.6    7.24
hold       2,316    236.4    6.54
repair       818     75.7    2.09
taps         311      9.1    0.25
ports         80      5.8    0.16
========  ======  ========  ===============

The miss is 0.45 points, about 16 um2. Of the block's 8,449 hold cells,
5,914 end at a scan input (SI) of a scan flop; the rest end at data pins
(2,499) and SRAM inputs (36).

Why the scan inputs need them
-----------------------------

A chain link is a flop's QN straight into the next flop's SI: 28 ps of
clock-to-output at the fast corner, less 8 ps of hold uncertainty, plus
the launch clock's lead over the capture clock. The chains are stitched by
location before the tree, so neighbours often sit below different clock
gates. On the routed tree two such links read (fast corner, functional
constraints, final 7):

- ``slc0_evt_credit`` (ungated, clock at 213.8 ps) into
  ``u_tracker.entry_line[413]`` (gate copy, clock at 299.0 ps): two delay
  cells of 36.5 ps each, slack +13.0 ps.
- ``g_slice[1].u_events.entry_addr[207]`` (gate of entry 3, 213.9 ps) into
  ``entry_addr[113]`` (gate of entry 5, 298.8 ps): two cells of 40 ps, slack
  +32.7 ps.

The capture clock comes 85 ps after the launch in both. Part of that is the
branches themselves: on the second path they part after
``clkbuf_2_3_0_clk``, and the capture branch runs through a leaf buffer
108.7 ps after ``clkbuf_4_15_0_clk`` (63.5 fF on its net) where the launch
branch takes 29.5 ps. The rest is the 5% on-chip variation of the
constraints, which takes the launch early and the capture late, on a tree
whose registers lie 54 ps apart at the fast corner (225.3 to 279.4 ps,
``scripts/clock_report.tcl``); where two branches part at the port (the
first path) nothing of it is taken back as reconvergence pessimism. The
clock tree stage's estimates, read as the mean of early and late at the
slow corner, put no two chain neighbours more than 24 ps apart.

With the 5,914 cells taken out of a copy of final 7 (each scan input joined
straight to the output before it) and shift mode timed at the fast corner
on final 7's extraction, the 5,784 scan inputs behind them read:

===================  =========
Hold slack           Inputs
===================  =========
below 0              2,606 (worst -71.3 ps)
0 to 4 ps            1,035
4 to 12 ps           1,868
12 ps and over         275
===================  =========

So most of the cells are needed on the routed tree; the flow's 12 ps margin
alone accounts for the 1,868 inputs between 4 and 12 ps.

Attempt 1: chains in clock order after the tree
-----------------------------------------------

Branch ``scan-order`` (commit d1064c8) restitches each chain after the tree,
keeping its flops and its first and last flop, in 10 ps bands of falling
clock arrival at the slow corner, each band climbing or descending the
chain's strip. At the clock tree stage it restitched 7,042 links, and the
hold-violating endpoints before hold repair fell only from 8,378 to 7,828:
on the tree stage's estimates the latest capture after launch of any link
was 24.2 ps before and 25.1 ps after, so there was little to order by: what the cells
answer is the routed branches' spread with the variation on top. It was stopped
before hold repair and not merged.

Probe of attempt 2: repair on the routed database
-------------------------------------------------

On the same copy of final 7 without the scan-input cells (fill taken out,
functional constraints with ``scan_en`` free, as the flow repairs), hold
repair with the flow's 12 ps margin on final 7's extraction found 5,544
endpoints, added 2,580 delay cells and stopped (RSZ-0064) with the worst
endpoint unchanged at -67.5 ps and the total from -30.5 ns to -13.6 ns. So
it does not yet tell how many cells a repair on the routed database would
need, and a repair that stalls like this could not be left to the final
stage as it stands.

Attempt 2: a partial placement blockage over the middle channel
----------------------------------------------------------------

At placement the middle channel holds 53.6% against the block's 46.8%, and
the tree, hold cells and repair take it to 67.9% at the clock tree stage
(block 57.8%), 68.45% routed. Branches ``middle-density-55`` (commit
2ad282e and the one after it) and ``middle-density-60`` (36915b6 and the
one after it) put a partial blockage of 55% or 60% over the middle channel
for global placement and take it out before legalization (the detailed
placer took it for a hard one and failed, DPL-0036, on the first try).
Build of the release commit's synthesis and floorplan, placement and tree
only, judged by our floorplan check on each stage's database:

=========================  ==========  ==========  ==========
Figure                     release     55%         60%
=========================  ==========  ==========  ==========
Middle channel, placed     53.64%      31.66%      34.55%
East channel, placed       51.38%      57.31%      57.22%
Channel A, placed          8.05%       29.32%      27.04%
Middle channel, tree       67.86%      41.22%      45.27%
East channel, tree         63.47%      70.48%      70.27%
Utilization, tree          57.79%      58.12%      58.93%
Worst setup, tree          +0.52 ps    +0.71 ps    +0.16 ps
Worst hold, tree (fast)    +9.64 ps    +3.35 ps    -14.66 ps
=========================  ==========  ==========  ==========

The placer reads the blockage far more strongly than its figure: at 55% it
left the middle channel a third full and pushed the logic into the east
channel, which then failed the same rule at the tree stage, and hold after
the tree got worse. Two gentler settings, branches ``middle-density-75``
(94a4b82) and ``middle-density-85`` (60aca99), judged the same way:

=========================  ==========  ==========  ==========
Figure                     release     75%         85%
=========================  ==========  ==========  ==========
Middle channel, placed     53.64%      42.42%      47.60%
East channel, placed       51.38%      55.21%      53.96%
Middle channel, tree       67.86%      55.00%      60.22%
East channel, tree         63.47%      67.49%      65.83%
Channel A / B / C, tree    9.3 / 47.1  21.8 / 52.0 15.9 / 49.9
                           / 57.9%     / 59.9%     / 59.0%
Utilization, tree          57.79%      58.58%      58.16%
Floorplan check, tree      passes      passes      passes
Worst setup, tree          +0.52 ps    +0.20 ps    +1.17 ps
Worst hold, tree (fast)    +9.64 ps    +11.43 ps   +10.90 ps
=========================  ==========  ==========  ==========

At 85% every region stands at least 2 points inside its bound after the tree
(the middle channel 7.6 points lower, the east channel 2.4 points higher),
with setup and hold after the tree no worse than the release build's. It is
the setting to take through route and sign-off; only that shows whether the
middle channel stays under its bound once the hold cells of the routed
database are in and whether the east channel routes as cleanly.

Attempt 2 taken to sign-off
---------------------------

The 85% blockage went into ``flow/place.tcl`` at commit 8824f2e, and run
clean 2 (run record "Run clean 2: the middle channel held during
placement") built it from a clean checkout through route, the final stage
and ECO round 1. Its placement and tree were identical to the branch's.
Our floorplan check on the routed base revision (``make checks
REVISION=base``; clean 1's figures are final 7's, which it rebuilt):

=========================  ==========  ==========
Figure                     clean 1     clean 2
=========================  ==========  ==========
Middle channel             68.45%      60.99%
East channel               64.13%      66.70%
Channel A / B / C          9.3 / 47.5  15.9 / 50.2
                           / 58.4%     / 59.7%
Utilization (plan)         58.35%      58.86%
Bound on a region          68%         69%
Floorplan check            fails       passes
Hold cells (cell kinds)    8,449       8,359
Register skew, slow / fast 48.6 / 54.1 40.5 / 34.0 ps
=========================  ==========  ==========

The bound is the utilization plus ten points, rounded. The hold cells are
still there, nearly as many as before, but the channel now has room for
them; the scan inputs' hold is unchanged in kind (run clean 2's tree stage
still inserted 2,039 hold cells). Register skew fell at both corners, to
within the 50 ps aim at the fast corner too; why it fell was not measured.
