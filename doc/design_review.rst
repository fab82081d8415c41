.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

=========================
manila-vma design review
=========================

The plan was reviewed before any design work, and again after its changes, by
working concrete cases through it, and every fault shown is listed below with
its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - N = 2 with ``sensor_valid`` 1, 0, 0, 1. The second sample's read is
       latched on the edge that writes the first sum, and no forward source
       still holds that sum, so the pixel ends wrong.
     - serious
     - Three forwarding entries (sum register and two history registers) with
       address and valid bit, youngest match through a 4:1 select ahead of the
       adder.
     - ``+test=forward``, formal property at distances 1 to 4
   * - R2
     - Free-running 4 x 2 frames swap near cycle 533 and drain until about 545,
       so every next start at 534 was refused. A strobe period under about
       18,440 cycles dropped every other 2,048-pixel frame.
     - serious
     - A start is accepted whenever the raster is idle and the last swap has
       happened. At a frame's end the swap waits for the previous drain, and
       only a start during a frame or that wait is refused and flagged.
     - ``+test=frames``
   * - R3
     - Two passes of N = 65,536 samples at -32,768 give -2^32, which wraps to
       0 in the 32-bit sum.
     - serious
     - Passes removed. Each pixel is visited once a frame, so N = 65,536 fits
       32 bits exactly.
     - ``+test=extremes``
   * - R4
     - A matrix reload takes at least 384 core cycles over the bridge, so
       about 15 updates used a mix of two matrices.
     - minor
     - Matrix and offset writes are refused with pslverr and change nothing
       while the raster or the MAC is busy (and while CTRL.ENABLE is 1, see
       C6). Static coordinates take effect at the next vector latch.
     - ``+test=matrix``
   * - R5
     - The latency budget left out the broadcast register. Counting every
       register gives 15 cycles at 8 lanes and 23 at 4, not 14 and 22.
     - minor
     - Budget corrected, with a cycle-numbered table of every register in the
       specification.
     - 24-cycle assertion in every run, workload run at ``LANES`` = 4 in CI
   * - R6
     - A read of ID 3 in a row of four leaves 2.4 ns inside the instance for
       the response, ``apb_pclk`` insertion included. With the clock pin at
       the south centre about 0.1 ns was left.
     - minor
     - ``apb_pclk`` and ``apb_presetn`` moved to the north edge at the west
       end. The owner response registers are ungated and placed at the west
       pins.
     - ``make check-apb-budgets`` on the routed macro
   * - R7
     - With both stacks in R0 and MX, bit 0 of the west frame lies at the outer
       edge, and the worst read-register to sum-register path is 1.35 to
       1.9 mm, not about 1 mm. It still closes at about 5 ns.
     - minor
     - West stack mirrored (R180 below, MY above), so both frames have bit 0 at
       the inner end. The sum register sits at mid-height between the
       channels.
     - placed slow-corner timing of these paths in the run records
   * - C1
     - At 8 lanes with settling 0 and N = 8, a pixel's DAC words leave in
       cycle 15 after the step, but its samples were summed in cycles 0 to 7.
       At 4 lanes the latency is 23 cycles.
     - serious
     - In binning frames the settling count starts 24 cycles after each step,
       in hardware. The update rate is measured in DAC-only frames.
     - ``+test=settle``, ``+test=workload``
   * - C2
     - 1 x 1 frames with N = 4 and samples of 100. The forwarding entries
       survived the swap, and the second frame read 800 instead of 400.
     - serious
     - All three forwarding valid bits are cleared at every swap. The entries
       also age out in every cycle, so a sum of the old frame lapses even
       without the clear.
     - ``+test=forward``, formal property across a swap. The property also
       passes with the clear removed, so it does not test the clear itself.
   * - C3
     - In ``vma_pair`` two pass-throughs are in series between 8 ns port
       budgets. Two 3 ns hops give 8 + 3 + 3 + 8 = 22 ns against 19.4 ns.
     - serious
     - Each macro's pass-through is budgeted at 1.5 ns per direction at the
       slow corner, which leaves 0.4 ns for the top's port buffers.
     - ``make check-apb-budgets`` on the routed macro
   * - C4
     - An APB reset alone after an odd number of accesses clears the request
       toggle at 1. The core side's synchronizer output and previous-toggle
       flop clear at different times and fake a register write.
     - serious
     - Each reset is synchronized into the other domain, where both its edges
       block the bridge. The incoming toggle runs two stages behind the block,
       and the minimum reset lengths are set to match.
     - ``+test=resets`` (both seeds), assertion in the bridge
   * - C5
     - A 64 x 32 frame draining while 16 x 16 was written lost pixels, because
       the readout used the current size.
     - serious
     - Every raster and binner setting is latched at frame start, and the
       pixel count is passed to the readout at the swap.
     - ``+test=resize``
   * - C6
     - No per-instance enable. A strobe for instance 0 starts instances 1 to 3,
       and another instance's strobe can cut a matrix load short.
     - serious
     - CTRL.ENABLE gates strobe and free-running starts. Matrix and offset
       writes are accepted only while it is 0 and the raster and the MAC are
       idle.
     - ``+test=matrix``
   * - L1
     - Idle power was 38% of full load against 15%, measured by
       ``make check-power-idle`` on the clock-tree database. With the raster
       stopped, the SRAM clock branches and every clock buffer upstream of
       the gates were still free-running.
     - serious
     - One clock gate per SRAM, enabled by an access on either port, and
       smaller clock buffers.
     - ``make check-power-idle``
   * - L2
     - At the two-instance top the macro's arc from ``core_clk`` to
       ``e_frame_start`` was 4.07 ns against 3.88 ns, and ``scan_out`` missed
       by up to 0.14 ns (run pair-routed-views). The top has no registers
       of its own, so its port
       budgets count from the clock port and the macro's output arcs carry
       its clock insertion.
     - serious
     - Frame-start register placed at the ``e_frame_start`` pin. Each scan
       chain ends at the flop nearest its ``scan_out`` pin.
     - sign-off timing of ``vma_pair``, ``make check-flat-timing``
   * - L3
     - Under one reading of the specification, free-running mode needed a
       strobe to start its first frame.
     - minor
     - With CTRL.FREE_RUN set the raster requests a start in every idle
       cycle, so the first frame starts at once.
     - ``+test=frames``
   * - L4
     - Idle standard-cell power was 15.06% of full load against 15% in
       ``make check-power-idle`` (2.143 of 14.234 mW, run eco-clock-power).
       All 220 gates sat in one level, so the trunk ran freely to every one
       of them and drew 1.448 mW in idle, and the closed gates' latches
       another 0.385 mW (run idle-breakdown).
     - serious
     - RTL change after freeze. A branch gate near the clock root in front of
       the register file, the frame memory, the MAC and the raster, enabled
       by the exact OR of the gate enables below it. All four are closed in
       idle.
     - ``make check-power-idle`` and ``make check-gated-flops`` on the
       rebuilt layout, the bench with the enable-cover assertions of
       ``vma_regs`` and ``vma_raster``
   * - L5
     - The register read path, from the bridge's captured address through
       the read multiplexer of ``vma_regs`` to the bridge's reply register,
       missed setup at the slow corner by 0.505 ns on the routed layout (run
       final-pass) and closed only in the post-route ECO, at +0.065 ns (run
       eco-routed).
     - serious
     - RTL change after freeze. The read multiplexer has two register
       stages. At the end of the access cycle each group of 16 addresses
       registers its word, and one cycle later the six groups are ORed into
       the read register. A single registered stage did not shorten the
       path, which was -1.037 ns once routed (run closure-route). The bridge
       takes the reply and flips the acknowledge one core cycle after the
       second stage, and the APB access time grows by two core cycles in all
       (interface specification, section 3.2).
     - the bench's APB access-time test against section 3.2 of the interface
       specification, sign-off slack on the rebuilt layout
   * - L6
     - A core reset that starts while the acknowledge of an access is crossing
       to the APB side cleared the held reply first, so the access ended with
       read data 0 and pslverr 0, and a refused write with pslverr 0
       (``+test=reset_access``, with the reset stepped through the access in
       4 ns steps).
     - serious
     - RTL change after freeze. The reply registers have no reset, and the
       interface specification (section 9.1) gives the window at the end of
       an access in which a core reset may let the access complete normally.
     - ``+test=reset_access`` in both benches
   * - L7
     - The Liberty agreement check counted 14 of 12,912 figures out on the
       release layout (run release-1.0), all the earliest launch of
       ``w_apb_pready`` and ``w_apb_pslverr``. Both left through a selection
       whose select was the owner flag, so the flag's rising and falling edges
       reached each output through the same pins up to 52 ps apart, and no
       delay cell could bring them within the model's single table (run
       launch-balance).
     - serious
     - RTL change after freeze. Each output is the east input ANDed with the
       forward flag and ORed with a response register that already holds 0
       when the instance does not own the access, the OR being a two-input
       cell behind the wrapper ``vma_response_gate``. The outputs are the same
       in every cycle, and every register path to them is unate through an
       input of its own with one delay per arc, so the ECO can match the
       branches with delay cells.
     - a k-induction proof that the new port gives the same outputs as the old
       one in every cycle (run apb-response-arc), both benches,
       ``make check-liberty-agreement`` on the rebuilt layout (0 of 12,912
       figures out, run release-1.1)
   * - S1
     - A spare flip-flop whose clock pin is tied has no clock, so sign-off's
       ``constrained`` check finds an unclocked register and an unconstrained
       endpoint. A free-running one instead toggles its clock pin in the idle
       run, about 0.4 mW for 110 flops against the 0.1 mW left below the
       idle power limit.
     - serious
     - Spare flops are scan flip-flops with ``D`` tied low and reset
       inactive, clocked from the register-group clock gate nearest to their
       group. Those gates are closed in the idle run and opened by
       ``scan_en`` in shift mode, so the spare flops are timed in both modes
       and draw no idle power.
     - sign-off ``constrained`` and ``make check-power-idle`` with the
       spare cells in place, ``make check-gated-flops`` (runs release-1.2 and
       rebuild-1.2)
   * - S2
     - Spare flip-flops left off the scan chains fail the floorplan check's
       full-scan count and the scan shift test, and a metal-only fix that
       uses one would leave a register outside every chain.
     - serious
     - The spare flops are stitched into their domain's chains by the same
       placement order as the design's flops.
     - ``make check-scan`` through every chain with the spare flops,
       ``make check-floorplan`` full-scan count (runs release-1.2 and
       rebuild-1.2)
   * - S3
     - The GDS writer stamps the time in the library and every structure,
       the SPEF writer its date, and a comparison of two identical layouts
       then fails on dates alone. A test that fails only on a date proves
       nothing about the layout.
     - moderate
     - The GDS is written without dates, and the SPEF date line is empty.
       The build comparison compares bytes with no normalization, and its
       failing case is one cell moved three sites.
     - ``make check-build-bad`` (fails on one cell moved three sites and on a
       GDS that differs in its dates alone), ``make compare-build`` of two
       clean clones, 55 of 56 files equal in run release-1.2 and 56 of 56 in
       run rebuild-1.2, and ``make check-build`` against the manifest, 56 of
       56 in both clean clones of run clones-one-pass-1.2, each built from
       an empty folder in one ``make signoff``
   * - S4
     - Chain 7 holds only the 60 ``apb_pclk`` flops in the north-west
       corner, but its ports sat on the south edge, so the chain ended
       2,439 um from ``scan_out[7]``, against the plan's rule that chains end
       beside their output.
     - moderate
     - ``scan_in[7]`` and ``scan_out[7]`` move to the north edge beside
       ``apb_pclk``. The chain now ends 193 um from its output.
     - ``make check-floorplan`` pin edges, the chain report of the scan
       stitching and ``make check-scan`` (runs release-1.2 and rebuild-1.2)
   * - S5
     - A metal-only fix adds no cell, so the hold repair and antenna repair
       that its new wires need cannot insert buffers or diodes as the flow
       does.
     - moderate
     - Every spare group carries two delay cells, a ``sg13g2_buf_4`` and an
       antenna diode, and the integration notes limit a fix to spare cells
       and layer jumpers.
     - ``make check-floorplan`` group contents and reach, the spare-cell map
       and the integration notes, section 8 (runs release-1.2 and
       rebuild-1.2)
   * - L8
     - The chip's software maps a charge-stability diagram at a gate voltage
       that it did not ask for when the virtual-gate transform clamps a DAC
       word, and nothing tells it so. It also cannot tell a metal fix from
       the release it was made on. The nine bench tests of STATUS.DAC_SAT and
       INFO.METAL_REV each fail on the release-1.2 RTL (run dac-sat-bench).
     - serious
     - RTL change after freeze, made in metal on the release-1.2 layout
       (metal revision 1). STATUS[10] DAC_SAT is a sticky bit set by an
       update that delivers a clamped word, and INFO[15:12] METAL_REV reads
       1. The new RTL is kept in ``rtl_rev1/`` beside the release-1.2 source,
       which still builds the base layout.
     - ``+test=dac_sat,saturate`` at 8 and 4 lanes, sign-off equiv and rtl on
       the fix's layout (runs dac-sat-bench and signoff-rev1)
   * - T1
     - A lane's ``rounded`` register holds the delivered word only in its
       result-load cycle. A clamp sampled at the update strobe reads a later
       value, so a clamped +40,000 seen as +20,000 misses the flag and an
       exact +32,767 pushed out of range sets it falsely. At 4 lanes gate 0
       is rounded nine cycles before the strobe.
     - serious
     - Each lane's clamp is taken in its result-load cycle into one register
       on lane 3's clock, which at 4 lanes also holds gate 0's clamp until
       gate 1 loads. The set term is that register ANDed with the output
       load, and the specification states the set edge (interface,
       section 6.2).
     - ``sat_clamp``, ``sat_exact`` and ``sat_partial`` at 8 and 4 lanes
       (run dac-sat-bench), sign-off equiv (run signoff-rev1)
   * - T2
     - Every spare flop sits behind a register-byte, lane, raster, binner or
       frame-memory gate. A byte gate never opens for a clamp while APB is
       idle, and a lane gate never opens for a clearing write while the
       raster is stopped, so no spare flop can hold a flag that both set and
       clear must reach.
     - serious
     - The flag's flop is clocked from the sticky-status branch, and the set
       term, registered on both sides, joins the sticky-status gate's enable
       and the register-file branch enable. The branch-enable table of the
       specification lists the term.
     - ``sat_collide``, ``sat_clear`` and ``sat_enable`` (run dac-sat-bench),
       ``make check-branch-gates`` and sign-off equiv (runs fix-rev1 and
       signoff-rev1)
   * - T3
     - ``equiv`` matches register by register. An RTL written before the
       patch, with a clamp bit beside each lane's result registers, needs
       eight new registers on eight lane clocks, while lanes 2 and 4 have no
       spare flop behind their gate.
     - serious
     - The patch was planned on the base netlist first. The RTL has exactly
       its two registers at 8 lanes, the clamp register on lane 3's clock and
       the flag on the sticky-status gate, and is correct at 4 lanes as well.
     - sign-off equiv and rtl, every point proved (run signoff-rev1)
   * - T4
     - The own checks, the views, the spare-map rules, the row's view paths
       and ``files.odb`` and ``[[rebuilt]]`` of the sign-off configuration
       all defaulted to the base's folder, so every check would pass on the
       base, and writing the fix over the base's database would destroy the
       frozen start and the manifest match.
     - serious
     - The fix builds in ``build/vma_rev1`` with its own synthesis, final
       database, GDS, views and spare map. Sign-off, every own check and the
       row read that folder, and the manifest marks base and fix rows.
     - ``make check-build`` base rows against release 1.2 and sign-off
       frozen on the base's database (runs fix-rev1 and
       clones-one-pass-1.2.1)
   * - T5
     - ``core_clk`` skew is 0.524 of 0.6 ns at slow, so a moved sink later
       than about 2.475 ns breaks it. A spare buffer on the moved clock wire
       adds about 0.1 ns and a clock-tree cell that an exception for one pin
       does not cover, and a long unbuffered wire raises the pin's slew
       toward the 150 ps typical limit.
     - serious
     - The spare flop nearest the sticky-status gate takes the flag, and its
       clock pin moves to the branch's leaf net with no buffer. Sign-off's
       frozen exception names that flop alone. The clock-tree check reports
       the pin's arrival, slew and hold at every corner and mode.
     - ``make check-clock-tree`` and its damaged case, sign-off frozen (runs
       fix-rev1 and signoff-rev1)
   * - U1
     - Five run records named folders of the machine that ran them (the
       clones' checkouts and build folders, and a scratch clone in quoted
       make errors). In another checkout those names point nowhere and tie
       the records to one machine.
     - minor
     - The records describe a clone as a folder of its own with ``build`` a
       link to an empty folder outside the checkout. Quoted log lines carry
       a placeholder for the machine part (``CLONE_A``, ``BUILD_A``,
       ``CLONE``), stated once in each record. No figure changed.
     - a search of the committed documents and run records for absolute
       folder paths (runs clones-one-pass-1.2, clones-one-pass-1.2.1,
       release-1.2, stage-repeat and make-content-stamps)
   * - U2
     - The fix's patch report gives +3.136 ns through ``_30128_``,
       ``_30432_`` and ``_30436_``, while sign-off's worst setup path,
       +0.543 ns at slow, runs through all three to
       ``u_regs.u_branch_gate.u_icg_22/GATE``. The column is timed in the
       fix's own session, whose parasitics leave it about 2.6 ns optimistic,
       so it cannot show how much margin the patch takes.
     - moderate
     - A report of its own times every cell and net of the patch on the
       fix's final database, extracted as the own checks load it, at slow,
       with clock gate enables as endpoints. It reads +0.543 ns at
       ``u_icg_22/GATE``, as sign-off does. The fix stage is unchanged.
     - ``make fix-patch-timing`` and its damaged case, which disables the
       gate enable checks (run fix-patch-timing)
   * - V1
     - The clock-tree and global-route stages time placement-estimated
       wires before the ECO stage sizes the free-running tree, which alone
       took idle from 20.2% to 15.1% (run eco-clock-power). The tree kept in
       run branch-gate-tree read 2.664 / 0.593 ns there and 2.399 /
       0.524 ns at sign-off, so an idea judged by its absolute figure there
       is judged wrongly.
     - moderate
     - Every clock-tree variant is judged by its change from the release
       1.2.1 stage script run on the same placement, with ``make
       check-power-idle`` on the clock-tree database. Only the attempts
       taken to the full layout are judged by their final figures.
     - run cts-idle-trials, and the attempts' runs
   * - V2
     - The chip balances its tree to the macro's insertion at the port
       registers (integration notes, section 4.2). Insertion spent on the
       port registers moves the Liberty clock-tree path that the chip
       balances to, and the DAC outputs' margin in the row.
     - major
     - The Liberty clock-tree path of every corner is compared with release
       1.2.1 (1.642 / 2.339 ns at slow) and held within 0.1 ns, and the
       row's setup at the DAC outputs to at least +0.111 ns. Attempt 2 met
       the DAC margin (+0.570 ns) and missed the path by +0.256 ns at slow.
       Attempt 4, the record build, takes a trunk repeater and late
       padding stages out in the ECO stage; its path lies within +0.071 ns
       at every corner (slow 1.713 / 2.363 ns), and the pending row was
       removed. The row on its views keeps +0.503 ns at the DAC outputs
       and signs off (setup +0.042 ns).
     - ``make check-clock-tree-path-1.3``, which fails on attempt 2 (run
       layout-1.3-b) and passes on attempt 4 (run layout-1.3-d), and the
       row's sign-off (runs pair-1.3-b and layout-1.3-d)
   * - V3
     - The locked pending list holds the row ``*``, so a miss of release
       1.2.1 could be listed in ``signoff/pending`` and give SIGNOFF OPEN,
       which exits 0, while CI stays green.
     - major
     - CI refuses a SIGNOFF OPEN verdict, ``make signoff`` counts every
       verdict but SIGNOFF PASS as a failed step, and a CI step holds every
       pending row to the names ``vma-1_3`` and ``vma_pair-1_3``.
     - ``make signoff-pass-bad`` and ``scripts/check_pending.sh --bad``,
       both seen to fail on a damaged input, in CI. The verdict rule first
       counted SIGNOFF PASS as failed too, since the command names the run
       on the verdict line; ``make signoff-pass-good`` now shows a passing
       line pass (run layout-1.3-d). The release needs ``signoff/pending``
       empty, and it is; the clean clone's ``make signoff`` passed with no
       failed step (run clones-one-pass-1.3)
   * - V4
     - Editing a shared flow script such as ``flow/vma/cts.tcl`` or
       ``clock_power.tcl``, or the fix stage, would change or rebuild the
       recorded release 1.2.1 stages.
     - major
     - Release 1.3 runs the release scripts through
       ``flow/vma_1_3/stage.tcl``, which takes its own changed scripts from
       ``flow/vma_1_3`` in place of their namesakes, and builds in
       ``build/vma_1_3``. No file that a release 1.2.1 stage reads changed,
       up to and with the switch of ``make signoff`` to release 1.3, after
       which ``make signoff-1.2.1`` builds release 1.2.1 and ``make
       check-build-1.2.1`` compares its 63 rows.
     - ``make -n`` on the release 1.2.1 targets finds nothing to do, and
       ``make check-build-1.2.1`` reads 63 of 63 (runs layout-1.3-d and
       release-1.3)
   * - V5
     - A new or narrowed clock-gate enable whose function only the locked
       bench checks could lose edges that a register needs.
     - major
     - Release 1.3 changes no RTL and adds no enable. Every gate copy of
       the layout takes the enable and scan-enable nets of the RTL's gate,
       and sign-off's equivalence check proves the netlist against the RTL.
       An RTL change would need its own proof against release 1.2.1.
     - sign-off equiv and rtl of each attempt, and ``make
       check-branch-gates``
   * - W1
     - The macro's fast hold is +0.013 ns, below the ECO stage's 0.03 ns
       margin, because the stage's fast corner reads a joined clock net
       without its wire and its extraction at nominal capacitance.
     - major
     - In the derivative the joined-net models reach every corner, with the
       fast corner's wire scaled as sign-off reads it, and the ECO stages'
       extraction writes the fast corner at 0.88 of the nominal capacitance
       (``flow/vmac/clock_power.tcl``, ``extract.tcl``). A side session on
       the release 1.3 routed database showed the model reaching the fast
       corner only with the change. The agreement within 10 ps with
       sign-off is open until the derivative is routed.
     - open: run vmac-layout-a stopped before the ECO stage
   * - W2
     - Release 1.3 lost 0.230 ns of setup on the R7 path, and the record
       does not say whether the launch or the capture clock moved.
     - minor
     - ``scripts/report_r7_clocks.tcl`` (``make report-r7-vmac``) splits the
       worst R7 path into launch clock, capture clock and data at the
       clock-tree stage, after the ECO stages and on sign-off's extraction.
       On release 1.3 it reads 2.335 / 2.105 / 6.915 ns (+0.608 ns) at the
       clock-tree stage and 2.136 / 1.898 / 7.178 ns (+0.313 ns) at
       sign-off: both clocks moved about 0.2 ns together, and the data
       delay grew by 0.263 ns on extraction.
     - the report on build/vma_1_3; on the derivative at the clock-tree
       stage (run vmac-outline-c); the later stages are open
   * - W3
     - The clean clone of commit 42b55f4 that rebuilt release 1.2.1 after
       ``make signoff`` went to release 1.3 had no run record.
     - minor
     - Written up from its log.
     - run clones-one-pass-1.2.1-b
   * - W4
     - The SRAM read budget (specification, section 6.1) left out the 5%
       late derate and gave 0.90 ns for the output wire and skew.
     - minor
     - The table adds the derate: 0.56 ns is left. The derivative places
       its read registers at the ``A_DOUT`` pins as release 1.3 does, and
       sign-off's slack at each read register, with the derate, is the
       check of the corrected figure.
     - specification, section 6.1; sign-off of the derivative (open)
   * - X1
     - The area cut lands on the northern band, which is already full.
     - major
     - The outline is derived from each region's cell area, and the band
       is held to 60% of its rows, the excess moving into the centre
       column (specification, section 4.7). Placed, the band holds 49% to
       51% and the column 50%.
     - runs vmac-outline-a to -c
   * - X2
     - North-south routing over the stacks does not exist, so the centre
       column carries it all.
     - major
     - The crossings of the column's top are counted on the global route's
       guides against its vertical tracks, with a bar of 70%: 751 nets,
       46%. The channel mouths overflowed until the channels were held at
       45% and then 35% and the mouths at 30%; run vmac-outline-g closed
       the global-route stage without overflow. The detailed route is
       open.
     - ``scripts/centre_column_usage.py`` (run vmac-outline-a); runs
       vmac-outline-a to -g and vmac-layout-a
   * - X3
     - Release 1.3's own checks hold its own outline, utilization, pins,
       clock-tree path, pending names and a 15% idle limit, and would give
       wrong verdicts on the derivative.
     - major
     - Each check takes the derivative's bound in ``Makefile.vmac_checks``
       (pins by edge, order, layer and width with the twins' heights, die
       area and ratio, utilization 63% to 70%, idle 8% and full load
       13.574 mW as limits, the clock-tree path recorded, pending rows of
       the release 1.3 and vmac levels), and each has its damaged case.
     - the damaged cases run on release 1.3's data and in CI; the runs on
       the derivative are open
   * - X4
     - A one-level overlay on release 1.2's scripts would give the
       derivative the release 1.2.1 clock tree.
     - major
     - ``flow/vmac/stage.tcl`` takes each script from ``flow/vmac``, then
       ``flow/vma_1_3``, then ``flow/vma``, the stage input lists name them
       in the same order, and every stage log names each script it sourced.
     - the stage logs of runs vmac-outline-a to -c (``VMAC sourced
       flow/vma_1_3/cts.tcl in place of flow/vma/cts.tcl``)
   * - X5
     - The fallback of a larger outline cannot pass the locked area goal.
     - minor
     - ``make signoff-vmac`` accepts SIGNOFF OPEN only where the goal's row
       is the one miss and stands on the pending list
       (``SIGNOFF_OPEN_ROW``). The row's level check would then be open as
       well, which the script does not yet accept.
     - ``make signoff-open-area-good`` and ``-bad`` in CI
   * - L9
     - An APB reset in the core cycle before the capture of an owned write
       of 0x0003 to STATIC0 cleared the held request that the core side was
       about to capture, and the register file performed a read of CTRL
       that nobody issued. With the reset reaching the 27 held bits at
       different times, the write could land in CTRL and set ENABLE and
       FREE_RUN. Case C4 had guarded the toggles but left the held request
       on the APB reset.
     - serious
     - RTL change after release, made in metal on the release 1.3 layout
       (release 1.3.1). The held request has no reset and is loaded only on
       a launch, so a request that the core has taken is performed as it
       was issued or dropped (interface specification, section 9.2). The
       27 flops take their reset pins from the nearest tie-high nets.
       INFO.METAL_REV stays 1 (interface specification, section 4.1). The
       new RTL is kept in ``rtl_1_3_1/``.
     - ``make check-bridge-reset``, an APB reset stepped over 80 ns around
       the capture in 0.2 ns steps and a core reset in 0.5 ns steps: no
       access that was not issued, and no held request or reply changing
       except at its launch; ``make check-bridge-reset-bad`` fails on the
       release 1.3 bridge (42 points with a wrong access, 369 with the held
       request changed). A reset reaching each held bit at its own time is
       not simulated; no held bit changes under either reset, and sign-off's
       equiv proves the layout's held flops without an active reset.
       Sign-off equiv, crossings and frozen on the fix's layout (run
       fix-1.3.1)
   * - --
     - The cases R1 to R7 and C1 to C6 were found by working them through the
       plan on paper, before any design work. L1 to L7 are later changes of
       the architecture, and L4 to L7 change the RTL after its freeze. S1 to
       S5 were found on the plan of release 1.2 (spare cells, repeatable
       builds and the scan ports of chain 7) before its layout was built. L8
       is the functional change of release 1.2.1, and T1 to T5 were found on
       its plan, a metal-only fix, before the patch was built. U1 and U2
       were found on the run records and the fix's reports after release
       1.2.1 was built, and V1 to V5 on the plan of release 1.3 before its
       layout was built. W1 to W4 were found on the records of release
       1.3, and X1 to X5 on the plan of release 1.4. L9 is the functional
       change of release 1.3.1, found in the bridge of the released RTL.
     - --
     - --
     - the runs named in each row

Cases worked that held: rounding half up, the 36-bit MAC sum, unpopulated IDs,
core reset during an access, the frame-start delays, the last address of a
2,048-pixel frame, the SRAM read at the pin, the outline at 53%, the pins per
edge, the APB pass-through at about 1.3 ns, and the IR split.
