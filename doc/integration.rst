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
the block returns its credits once its macros are cleared, at the time given
in the interface specification (section Reset). The home agent and the slices
must share the same fabric reset, because every partner must start with zero
credits.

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
its pin behind a buffer, and the port registers lie within 29.1 ps of that
mean at every corner in the base revision and within 29.5 ps in the ECO
revision (run clean 8). Pins are on M4 and M6 (west and east) and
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
     - Its forwarded-snoop queue holds 16 snoops (``TRACKER_ENTRIES``),
       because the filter never waits for a slice.
   * - Every slice
     - A fill is sent and accepted on its event channel before the read that
       caused it completes.
   * - Every slice
     - A forwarded snoop of a line whose fill was accepted before the snoop is
       valid at the slice pins is answered from the line (CLEAN or DIRTY) while
       the slice holds it, even when the read that brought the line has not
       yet completed. The exclusion kill relies on it.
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
At the workload's power (54.5 mW, typical) the block's own static drop is
0.99% on VDD and 1.21% on VSS in the base revision, and 1.00% and 1.23% at
54.9 mW in the ECO revision (run clean 8), about two fifths of the 3% limit. The
SRAMs have only a typical timing view and no power view beyond a fixed
figure, so every SRAM path's slack, the power and the drop are estimates. The chip owner must confirm the bump
pitch and the pad positions, and share out the 3% static drop budget between
the chip grid and the block, since their drops add. Signals use M1 to M7 only,
so the chip may route over the block on M8 and M9 only where its own power
mesh allows.

Hand-off views
--------------

``make handoff`` writes the views of each revision (base at 1.111 ns, ECO at
1.0667 ns) from its routed database into build/handoff/base and
build/handoff/eco. They are generated, never kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents and how it is made
   * - ``apiary_sf.gds``
     - The layout with the cells' layouts merged, as signed off.
   * - ``apiary_sf.v``
     - The routed netlist, without fill and taps.
   * - ``apiary_sf.lef``
     - Abstract: signal pins on their layers at the edges, VDD and VSS as
       pins with every strap shape (M1, M2, M6, M8, M9), and obstructions over
       the whole block on M1 to M7. M8 and M9 carry only the supply mesh,
       whose shapes are the supply pins, so the chip may cross the block there
       between the straps.
   * - ``apiary_sf_slow.lib``, ``apiary_sf_fast.lib``
     - Timing models from the routed database and its own extraction, each
       written in an OpenROAD session that loads only that corner's
       libraries, since with both loaded the fast model takes the slow
       clock-to-output. They are written from the functional constraints
       without the input driving cell, which would otherwise be counted into
       every arc.
   * - ``apiary_sf_slow.spef``, ``apiary_sf_fast.spef``
     - The extraction of the routed database. The kit has one set of
       extraction rules, so both hold the same parasitics.
   * - ``apiary_sf_func.sdc``, ``apiary_sf_shift.sdc``
     - The constraints of each mode as the block was signed off, written out
       port by port. Port budgets refer to a register clock pin next to the
       port, which stands for the mean clock arrival.
