Integration notes
=================

Apiary-SF is one hard block, ``apiary_sf``, placed once per chip between the CPU
home agent and the GPU's eight L2 slices. This page lists what the chip owner
must provide or confirm. The port behaviour itself is in the interface
specification.

Clocks and reset
----------------

The block has one clock pin, ``clk``. In functional mode it carries the fabric
clock (1.111 ns in the base revision, 1.0667 ns in the ECO revision). In scan
shift it carries the 10 ns shift clock from the chip's test clock controller, so
the block has no clock mux of its own. The two are never live together.

``rst_n`` is asynchronous at the pin and synchronized inside the block. It
must be held low for at least 4 ``clk`` cycles with the clock running, and
the block returns its credits 256 cycles after it rises, once its macros are
cleared. The home agent and the slices must share the same fabric reset,
because every partner must start with zero credits.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Ports
     - Edge
     - Outside share
     - At 1.111 ns
     - At 1.0667 ns
   * - ``snp_*`` (snoop request and response)
     - west, in the middle channel
     - 40%
     - 444 ps
     - 427 ps
   * - ``slc0_*`` to ``slc7_*`` (slice channels)
     - east, slice 0 to the north
     - 50%
     - 556 ps
     - 533 ps
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - south, east channel
     - 50% (scan, at the shift clock)
     - 5 ns
     - 5 ns

Budgets are measured from the mean clock arrival at the block's registers,
which the chip's clock tree must balance to. Every port is registered next to
its pin behind a buffer, and the port registers of final 4 lie within 29 ps
of that mean at the slow corner. Pins are on M4 and M6 (west and east) and
M5 and M7 (south), and keep off the stretches of edge under the block's M6
strap pairs.

Requirements on the partners
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Partner
     - Requirement
   * - Every slice
     - Its forwarded-snoop queue holds TRACKER_ENTRIES snoops, because the
       filter never waits for a slice.
   * - Every slice
     - A fill is sent and accepted on its event channel before the read that
       caused it completes.
   * - Every slice
     - A dirty line's evict is sent only after the home agent has acknowledged
       the write-back, and snoops to that line are answered from the write-back
       buffer until then.
   * - Every slice
     - One evict is sent for every line the slice drops, including lines that
       a snoop invalidates, and no fill is sent for a line it already holds.
       The presence counts rely on it.
   * - Home agent
     - No snoop is sent for a line while an earlier transaction on the same
       line is open.
   * - Home agent
     - Every response is accepted in the cycle it is valid.

Test
----

``scan_en`` and ``test_mode`` are static in functional mode and come from the
chip's test controller. The 16 scan chains have their ports on the south edge.
``test_mode`` bypasses the reset synchronizer, so capture patterns control the
reset directly.

Physical
--------

The block is 150.282 x 205.200 um. Its supplies are VDD and VSS, brought in
on the M8 and M9 mesh. The IR drop figures assume each rail's bumps on a 50 um
pitch over the block (12 a rail, in a checkerboard starting 12.5 um in),
each modelled by its pad footprint on M9; flow/bumps.tcl gives the points.
At the workload's power (56.7 mW, typical) the block's own static drop is
1.48% on VDD and 1.34% on VSS (final 4), about half of the 3% limit. The
SRAMs have only a typical timing view and no power view beyond a fixed
figure, so every SRAM path's slack, the power and the drop are estimates. The chip owner must confirm the bump
pitch and the pad positions, and share out the 3% static drop budget between
the chip grid and the block, since their drops add. Signals use M1 to M7 only,
so the chip may route over the block on M8 and M9 only where its own power
mesh allows.
