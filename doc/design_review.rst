Apiary-SF design review
=======================

The plan was reviewed twice before design work by working concrete cases
through it step by step. Every fault that could be shown is listed below with
the change made to the plan and the test or run that covers it. Runs named
``+test=...`` are testbench runs. The first placement and the first full pass
are runs of the placed and routed design. Cases R1 to R11 come from the first
review, cases 2.1 to 2.4 from the second, case 3.1 from the sign-off of the
first full pass, and cases 3.2 to 3.4 from the review of the change made for
3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 27 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fill whose update writes the row in the cycle a snoop of the same line
       reads it had left the queue by the snoop's S3 compare, so its slice was
       left out and the line could be allocated in the exclusion cache. The
       same gap existed for an exclusion invalidation and a hit.
     - serious
     - An event stays in every compare until one cycle after its last table
       write.
     - ``+test=fill_race``, pipeline model
   * - R2
     - A snoop displaced by an allocation write missed a valid exclusion way
       and allocated the line again in a second way. A fill then cleared only
       one of them and the next snoop hit the other.
     - serious
     - An invalidation clears every way whose tag matches.
     - ``+test=exclusion_dup``, pipeline model
   * - R3
     - With a snoop every cycle at a 4 KB stride, invalidations never got their
       exclusion bank, event credits stopped returning and the slices could
       not complete their reads.
     - serious
     - An invalidation reserves its bank like a presence update, and a snoop's
       two-cycle wait counts only at the head of the ingress queue.
     - ``+test=event_starve``
   * - R4
     - With every tracker entry busy, exclusion hits issued one every four
       cycles although none needed an entry.
     - serious
     - A forwarded snoop takes its entry at S4 or waits in a 4-entry forward
       queue, and other snoops wait only when the forward queue cannot cover
       the snoops in flight.
     - ``+test=tracker_full``
   * - R5
     - With every channel 14 um wide, the east channel came to about 74% and
       the middle channel about 79% dense, and the outline freezes at RTL
       freeze.
     - serious
     - Channels sized by content (A 14 um, B and C 9 um, east 28 um), our own
       taps in channels under 14 um, and a density check per region.
     - place 3 and route 3, region densities (runs, first full pass)
   * - R6
     - The kit's measured drop scaled to this block's power density gives about
       3.4% static IR drop, and signoff counted the macro power twice.
     - serious
     - Bumps modelled by their footprint on M9, wide M8 and M9 straps, and a
       run-time macro view without internal power.
     - route 3 sign-off, IR drop with its map (runs, first full pass)
   * - R7
     - The plan's 56% and signoff's ``utilisation_pct`` (about 79%) measure the
       same layout differently.
     - minor
     - Every document says which figure it quotes, and the outline comes from
       the plan's definition.
     - first placement, floorplan check
   * - R8
     - Five hold delay cells per macro input would cost about 7,700 cells and
       200 ps of the S1 path, which had no budget.
     - minor
     - Balanced macro clocks, two delay cells per input, an S1 budget of about
       0.9 ns, and the HB cells freed in the flow.
     - route 3, SRAM input hold and S1 slack (runs, first full pass)
   * - R9
     - The fill registers sit 120 to 300 um from the exclusion results, not
       100 um, adding about 150 ps to the kill path.
     - minor
     - Budget corrected to about 620 ps. No design change is needed.
     - route 3, kill path (runs, first full pass)
   * - R10
     - With one round-robin response queue, an S4 answer arriving on the
       completion's turn had nowhere to go, so S4 would have stalled.
     - minor
     - An answer queue with slots reserved at issue, a separate completion
       queue, and the port taking them in turn.
     - ``+test=responses``
   * - R11
     - ``snp_req_addr[5]`` was read by neither snoops nor configuration writes.
     - minor
     - The register number is ``snp_req_addr[5:0]``, and registers 32 to 63 are
       ignored.
     - ``+test=config``
   * - 2.1
     - A dirty line being written back can be reported absent. Its evict is
       applied before the write-back reaches memory, a snoop of the line is
       answered MISS, and the home agent can read stale data.
     - serious
     - A system rule, as the filter cannot see the write-back. A slice sends
       the evict of a dirty line only after the write-back is acknowledged and
       answers snoops from its write-back buffer until then.
     - ``+test=random +seed=1`` and ``+seed=2``, whose slices follow the rule
       and evict dirty lines
   * - 2.2
     - A fill arriving while a snoop waited in the forward queue did not kill
       the snoop's later allocation.
     - serious
     - A queued snoop has its own kill bit, watches the fill channels every
       cycle, and is copied into its tracker entry with no gap.
     - ``+test=fill_race``
   * - 2.3
     - An allocation write displaced an invalidation's read, which then missed
       a stale exclusion entry.
     - serious
     - An invalidation's read and write have priority over an allocation, and
       an allocation that collides with either is dropped.
     - ``+test=exclusion_dup``
   * - 2.4
     - A snoop waiting for a tracker entry counted as aged, held its banks
       against updates and could hang the block.
     - serious
     - A snoop counts its wait only while a bank reservation is the sole reason
       for the hold, and displaces updates only in a cycle in which it issues.
       It then takes write cycles as well as reads, or two slices writing its
       banks in turn could hold it for good.
     - ``+test=event_starve``, ``+test=two_slice_starve``, pipeline model
   * - 3.1
     - The sign-off of the first full pass at 1.111 ns missed setup by 66.5 ps
       at the slow corner on the S1 path from the range-table base and limit
       registers through the 36-bit range compare and the issue decision to
       the enables of the 16 presence macros and the exclusion macros. The
       1.0667 ns revision must close with the RTL frozen.
     - serious
     - The macro enables take the bank, tracker and answer-slot checks without
       the range hit. An out-of-range snoop with free banks reads the macros,
       and S3 ignores its result because it has no lookup bit. Part of the
       66.5 ps was the slew of the unbuffered ``scan_en`` at the enables' last
       gate (see 3.2), so the flow now gives ``scan_en`` a buffer tree.
     - ``+test=config`` (out-of-range snoops of pages held in slices, sent
       around an allocation in their exclusion bank and an update in their
       presence bank), setup slack of the next full pass
   * - 3.2
     - Most of the 66.5 ps in 3.1 is slew, not the range compare. The last gate
       of every macro enable masks it with ``scan_en``, whose net is still
       unbuffered (9.9 ns slew at that gate's input at the slow corner, which
       timing propagates in func mode in spite of the case analysis). The gate
       output reaches 1.0 to 1.6 ns and the buffer after it takes 159 ps,
       about 130 ps more than at a normal slew. The same compare misses by
       8.4 ps at ``snoop_read_q`` of slices 5 to 7, which has no such gate, so
       about 53 ps at 1.0667 ns. The change is needed, but the enables keep the
       slew until ``scan_en`` has its buffer tree.
     - minor
     - Made. Row 3.1 names the ``scan_en`` tree, which the flow builds since
       ``scan_en`` is left free there. The compare's own cost is the 8.4 ps at
       ``snoop_read_q``, which the change removes with the rest of the cone.
     - sign-off electrical check (``scan_en`` fanout, pending), setup slack of
       the next full pass
   * - 3.3
     - The range hit still drives ``issue``, and with it the enable of the
       head register's clock gate, the queue pointers, ``wait_count``, the
       credit counter and ``s2_lookup``. In the first full pass the clock gate
       enable had 13.1 ps at 1.111 ns, which is about -31 ps at 1.0667 ns with
       the same 33.3 ps uncertainty, and ``wait_count`` and the credit counter
       come to about +10 and +17 ps. The timing budgets have no row for these
       paths, and the ECO must close them with the RTL frozen.
     - minor
     - Made. The timing budgets have a row for the range compare to the
       issue decision.
     - none before the next full pass, then its setup slack and the ECO rounds
   * - 3.4
     - An out-of-range snoop with free banks now reads 12 of the 24 macros
       (one presence bank per slice and four exclusion ways), where it read
       none before. The full-rate figures already cover this, so the grid, the
       IR drop and the sign-off power do not move, but a stream of
       out-of-range snoops costs about half of the 41.6 mW of macro power by
       those figures, and the power section does not say so.
     - minor
     - Made. The power section says what a stream of out-of-range snoops
       reads.
     - none

The change for 3.1 was worked through against the RTL of sf_ingress,
sf_presence, sf_exclusion and sf_snoop_pipe. ``issue_read`` carries the same
bank, tracker and answer-slot terms as an in-range snoop's issue, and an aged
head is always in range, so an out-of-range read never meets an update read
or write, an invalidation or the clearing. If it did, the update would keep
the port, because the snoop is last in both address muxes. It loses to an
allocation write like any snoop, and the allocation never waits for it. Its
results leave S3 only through ``s3_forward``, which needs the lookup bit, and
``forward_kill`` and ``forward_ways`` are used only by forwarded snoops. The
replacement victim moves only on an allocation, the wait counter counts only
in-range heads, configuration writes and reserved opcodes read nothing, no
head is valid while the macros are cleared, and the wrapper still holds the
enables off while ``scan_en`` is high. The specification, the pipeline notes
and the interface rule state the behaviour correctly. A count of these reads
in one ``+test=config`` run (seed 1) gave 1,355 out-of-range reads, one of
them lost to an allocation write in its bank and five beside an update stage
in the same presence bank, all answered MISS. One ``+test=random +seed=1``
run gave 61 and 207. No functional fault was found, and no RTL or test change
is needed. Cases 3.2 to 3.4 concern the stated cause, the budgets and the
power section.
