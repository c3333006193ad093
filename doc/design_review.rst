.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=============================
Design review of the plan
=============================

1 Findings
==========

The plan was read against the requirements before design work, with each
case worked by hand. Findings R1 to R11 came from the first reading and R12
and R13 from a later one. R14 came from reading the signed-off layout
against the plan. Every finding below held for the plan and was fixed in
it. The last column names the test or run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``out*_tready`` captured in a pin register, a sample taken in
       cycle t is presented again in t+1, so it is taken twice or
       ``tvalid`` is withdrawn.
     - serious
     - ``out*_tready`` drives the output register's load enable directly.
       Only ``in*_tdata`` and ``in*_tvalid`` have pin registers.
     - bench protocol checks on every output in every run; runs
       ``workload`` and ``stalls``
   * - R2
     - ``presetn`` during a map write clears the held address and data
       while the ``clk`` side already holds the request, so a wrong entry
       is written.
     - serious
     - The request's address, data and direction registers have no reset
       and load only while the handshake is idle.
     - bench run ``reset_in_write``
   * - R3
     - ``rst_n`` during a coefficient write returns PSLVERR although the
       write took effect, and an asynchronous clear of an SRAM enable can
       corrupt a word.
     - serious
     - An access in flight at a reset may or may not take effect. SRAM
       enables are cleared synchronously.
     - bench run ``reset_in_coef``
   * - R4
     - The first APB access after ``presetn`` is lost, and the PSLVERR
       window after ``rst_n`` is undefined.
     - serious
     - ``PREADY`` is low in reset and a request starts from any idle cycle
       with ``PSEL`` and ``PENABLE`` high. The window is stated in pclk
       cycles.
     - bench runs ``core_reset`` and ``apb_reset``
   * - R5
     - A paced output never recovers from back-pressure, so latency grows
       by 40 cycles for each missed slot and later stalls drop samples.
     - serious
     - Missed slots are kept as credit, up to the FIFO depth.
     - bench run ``stalls``
   * - R6
     - The four-lane build misses the throughput and latency limits.
     - serious
     - ``LANES`` is 8. Four lanes is a trial synthesis only.
     - FIGURE lines of run ``workload``; cell counts in runs/
   * - R7
     - The specification's ``cells`` of 66,000 lets a netlist of 99,000
       cells pass the size check.
     - serious
     - None to the limit. The project tracks the 33,000 estimate with its
       own count.
     - cell counts in runs/ at first synthesis and at RTL freeze
   * - R8
     - Scan chains tied to slices cannot be balanced, because the centre's
       flops land on four chains.
     - minor
     - Eight equal chains cut from one placement-ordered path.
     - floorplan and scan check in CI; scan shift simulation
   * - R9
     - The SRAM timing margins were optimistic.
     - minor
     - The plan quotes the figures per macro.
     - placed timing at the slow corner (run P1) and sign-off slack (run
       F2)
   * - R10
     - ``clk`` and ``rst_n`` sat over the coefficient memory and stream pins
       over a slice's macro, far from their registers.
     - minor
     - These pins sit in the free edge beside the macros.
     - pin-side check of the floorplan script
   * - R11
     - The sequencer ran after reset on the power-up contents of the
       coefficient memory.
     - minor
     - The sequencer leaves reset stopped and starts on a command.
     - gate-level simulation from random starts (sign-off gatesim, run
       F2); bench run ``registers``
   * - R12
     - ``rst_n`` falls 3 ns after an edge that set up a coefficient write.
       The address flops clear at once while the synchronously cleared
       enable is still 1 at the next edge, so word 0 is overwritten.
       Asynchronous clears also move the enable flop's input inside its
       setup window and drop the stream handshakes mid-cycle.
     - serious
     - The assertion of ``rst_n`` is synchronized too. SRAM enables, every
       ``in*_tready`` and every ``out*_tvalid`` clear synchronously first,
       and the asynchronous reset of the other flops follows two edges
       later. The minimum reset length includes both steps.
     - bench runs ``reset_in_coef`` and ``core_reset`` (handshakes low
       from the third edge after the fall); four-state reset simulation
   * - R13
     - ``presetn`` clears the request while the first ``clk`` synchronizer
       stage already holds it. The handshake then looks idle and the
       unreset request registers can reload from a master that was just
       reset, so the ``clk`` side writes mixed address and data.
     - serious
     - The handshake leaves reset busy and turns idle only once
       ``presetn`` is released and the synchronized acknowledge is seen
       low.
     - bench run ``reset_in_write``
   * - R14
     - The floorplan section says that each slice holds its stream's lanes,
       transform registers and butterflies, but nothing places them there.
       In the signed-off layout the eight transforms lie between slice 1
       and slice 2, lanes 4 and 5 in slice 3, and the APB slave, register
       file and map at the west end beside the APB pins.
     - minor
     - The specification describes the slices as a frame for the macros
       and pins, and the logic as placed.
     - unit placement measured on the final DEF (run V2)

2 Speed grade at 160 MHz
========================

The plan for the 160 MHz grade (``clk`` at 6.25 ns on the same die) was
read against the 1.0 run records before the grade was built, in two
readings (S1 to S7), and the landed 1.0 files were read once more (W1 and
W2). Each row below names the fix and the run that shows it. S1 was partly
wrong, and the row says where.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The constraints set no transition limit, so the Liberty table edge
       of 2.51 ns was the only one. The worst path of 1.0 carried a
       1.81 ns edge (``sg13g2_nand2_2`` driving 375 fF to the stream 3
       butterfly).
     - moderate
     - One ``set_max_transition 1.0`` ahead of the mode branches, read by
       the flow's mode, ``func`` and ``shift``. Slew repair aims 10% under
       it.
     - sign-off electrical check of both configurations (run C2: 19 of 19
       each, no net above 1.0 ns); worst transition per mode in the
       closure record
   * - W2
     - Release 1.0 was also named by a tag, which a clone of the landed
       repository does not have.
     - minor
     - Releases are named by commit in the README, each with how to
       rebuild it.
     - README release sections
   * - S1
     - The SRAM read path was thought to have no margin at 6.25 ns, with
       ``read_data[26]`` at +0.93 ns in C1 becoming -0.09 ns, and the
       macro clock offsets were capped at 0.4 ns.
     - serious
     - Each macro's clock offset is derived from its own read slack at the
       tree, within 0.15 to 0.55 ns, the limit of the specification and
       the skew script is 0.6 ns, and no cell may sit on a read data net.
       The case itself overstated the risk: C1 had the routing buffer's
       read path at +1.237 ns, and run T1 at 6.25 ns gave +0.215 ns.
     - run T1; the floorplan check's SRAM read nets item; the 160 MHz
       sign-off's SRAM read paths (closure record)
   * - S2
     - Register copies of the sequencer's selects would move the long wire
       to their shared next-state net.
     - moderate
     - The worst broadcast path of 1.0 was set by one slow edge, not by
       the wire. With the transition limit in repair the sequencer's
       broadcast endpoints have +0.59 ns at 6.25 ns (run C2), so no copy was
       needed for them.
     - run T1 and the 160 MHz sign-off, class sequencer broadcast
       (closure record)
   * - S3
     - The causes came from five endpoints only. The lane accumulators and
       butterfly sums would land near zero at 6.25 ns.
     - serious
     - Run T1 timed every endpoint of the 1.0 layout at 6.25 ns by class.
       The lane add and result stage were restructured, and the butterfly
       sums retimed.
     - run T1 by class; RTL record T2
   * - S4
     - A transition limit in the ``func`` branch alone would miss the
       flow's own mode and the shift-only nets (``scan_en`` and the chain
       stitches).
     - moderate
     - The limit is set once ahead of the mode branches.
     - sign-off electrical check in both modes of both configurations
   * - S5
     - One design description cannot serve both sign-offs, since the bench
       and the power workload run at its period, and the 1.0 scan-port
       budget of 2.182 ns exceeds 30% of 6.25 ns.
     - serious
     - The 160 MHz configuration has its own design description
       (``clk`` period and target 6.25 ns, the same runs, lengths and
       seeds) and its own scan-port entry at 1.875 ns.
     - power and sdc checks of both configurations
   * - S6
     - The fixed die leaves about 4,455 um2 of cell area below 52%
       starting utilization, while copies, precomputed logic and synthesis
       for 6.25 ns all add area.
     - moderate
     - The RTL additions were held to that budget, and the butterfly
       rotation removed the read multiplexers. The starting utilization of
       the 1.1 netlist is measured in the fixed outline.
     - the floorplan check's start utilization item (closure record)
   * - S7
     - The die-area goal caps the outline but does not fix it, so a
       smaller or reshaped die would pass.
     - moderate
     - Goals on ``die_width_um`` and ``die_height_um`` within 0.01 um in
       both grades' limits, and the floorplan script sets the frozen
       outline instead of sizing one.
     - goals check of both configurations; the floorplan check's outline
       item

3 Metal-only revision
=====================

The plan for release 1.2 (two steppings of one die, A0 with spare cells
and an ECO stage, A1 wired from the spares in metal only) was read against
the requirements, the sign-off command's notes on ECOs and the [frozen]
check, and the landed release 1.1 (E1 to E5). The landed 1.1 files were
read once more for X1 to X3, with no flow run for them. Each row below
names the fix and the run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - After run A3 failed the floorplan check's 75 um reach for
       read-data registers, the check was changed to report the distance
       only, so a failing check no longer failed.
     - moderate
     - Every read-data register is moved to its macro's data pins after
       global placement, and the check fails again on a register more
       than 75 um from its data pin.
     - floorplan check on the A0 placement (68.3 um at most, run E1); the
       planted register 100 um east in ``make check-floorplan-fault``
       (159.5 um, fails); the 1.1 placement fails at 158.7 um
   * - X2
     - No scripted ECO stage on the routed database existed, so the last
       fixes of 1.1 were whole flow runs, and runs A4 to A7 were dropped
       for want of one.
     - moderate
     - A scripted ECO stage after detailed routing, on sign-off's
       parasitics and failing items, with incremental routing, antenna
       rounds and fill, in a flow variant of its own. It always sizes the
       butterflies' ``turn[0]`` drivers from drive 1.
     - run M1 (A7: three setup misses from -0.255 to +0.084 ns at
       sign-off) and run M2 (A0: 12 cells resized, 43 nets routed again,
       no violation); ``make eco-fault``
   * - X3
     - The butterfly's rotation in 1.1 rested on the bench alone, because
       the whole-design proof gives no answer on moved registers.
     - minor
     - A sequential proof of the unit alone, 1.0 against 1.1 from any
       state through a reset, by k-induction with a proved relation
       between the two sets of sum registers, for both parameter values.
       It assumes inputs four cycles apart, which the bench asserts, and
       an index of 0 on the first input after reset, which the RTL gives
       and the bench does not assert.
     - ``make equiv-butterfly`` and its planted fault (record T2, section
       3)
   * - E1
     - Antenna repair after A1's reroute inserts diodes, so the frozen
       placement and base-layer checks fail on added cells.
     - serious
     - Two antenna diodes in every spare cluster. A1 mends an antenna miss
       by wiring a spare diode or by layer choice, and runs neither
       antenna repair that inserts cells nor filler insertion.
     - A1's frozen check with no cell added and its antenna check (run
       N2; no diode was needed)
   * - E2
     - The [frozen] layers list named the layers that the ECO may change,
       while the check holds the listed layers unchanged.
     - moderate
     - ``layers`` lists the layers that stay unchanged: Via4, Metal5,
       TopVia1, TopMetal1, TopVia2 and TopMetal2. The patch is routed on
       Metal1 to Metal4.
     - A1's frozen check (run N2)
   * - E3
     - Incremental rerouting moves untouched nets and clock trunks, and
       hold at the fast corner has 0.05 ns in hand.
     - serious
     - A1's nets are routed in a scratch session from A0's DEF with
       every other net, clocks included, held as special wiring, and only
       their wiring is spliced in. Nets that only gain loads keep their
       wires and are extended.
     - frozen check's rerouted-net count against the patch's 51 nets, and
       A1's hold at the fast corner (run N2)
   * - E4
     - Both steppings would read one RTL, bench and build path, so one
       stepping's equivalence or ID check fails and the second build
       overwrites the first.
     - serious
     - A0's RTL, bench and scripts stay as they are. A1's changes are
       patches in ``eco/`` applied to a copy in ``build/a1/src``, with A1's
       own design descriptions, configurations and build folder, and A0's
       final database kept in ``build/a0``.
     - the four sign-off runs of release run R3
   * - E5
     - Comparing two synthesized netlists flags whole read cones, over 250
       cells, against about a dozen clusters near the register file.
     - moderate
     - The patch is written from the RTL difference at the changed
       registers' inputs, 26 spare gates with a local decode of the ID and
       FLAGS addresses, and the patched layout netlist is proved equal to
       the changed RTL.
     - the patch's gate count (record N1); ``make a1-equiv`` and its
       fault; sign-off's equiv and rtl checks of A1 (run N2)

4 Stepping B0
=============

The plan for release 1.3 (stepping B0, with A1's change in the RTL and the
hand-off's known weaknesses closed) was read against the requirements, the
sign-off command's notes on benches, decks and the lock, A1's patches and
the views check (K1 to K5). Release 1.2 as landed was read once more for
Y1 to Y6, with no flow run for them. Each row below names the fix and the
run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The timing models were up to 102 ps optimistic against sign-off at
       the slow corner, and the notes asked the chip to carry the
       difference.
     - moderate
     - See K5. ``doc/integration.rst`` section 9 gives the pessimism left
       per port group and asks for no margin.
     - the views check of both grades (run R5)
   * - Y2
     - The final GDS of A0 and A1 was never checked with the kit's extra
       rules, which last ran in release 1.0.
     - moderate
     - See K4.
     - the extra-rule run beside the release run (run R5)
   * - Y3
     - The butterfly proof's index-0 assumption was checked by no run.
     - minor
     - ``analysis_first_index`` and ``synthesis_first_index`` assert it
       for every stream beside the spacing assertions in
       ``rtl/carrier_router.sv``, so every RTL run checks it.
     - every bench run; ``make first-index-fault`` (index bit 0 inverted
       fires all eight assertions)
   * - Y4
     - A1's clear-meets-copy run placed the clear by assuming that every
       APB write takes the same number of cycles.
     - minor
     - See K2.
     - ``make bench-fault`` at both grades
   * - Y5
     - No committed picture showed where the spares and the read-data
       registers are.
     - minor
     - ``doc/placement.png``, drawn from the final DEF by
       ``scripts/placement_picture.py`` (``make doc/placement.png``),
       shows the units, the 58 spare clusters and the 304 read-data
       registers in colour beside the routed picture.
     - the picture of run R5's layout
   * - Y6
     - Three spare flops counted as used in A1 because A0's hold repair
       had buffered their scan outputs.
     - minor
     - A spare flop counts as free when its Q reaches exactly one scan
       input through buffers or delay cells only. The spare mapping and
       the spare count apply the same rule. The flow, the scan order and
       the hold repair are unchanged.
     - ``make spare-flops`` (all 58 spare flops map, record D1);
       ``make spare-flops-fault`` (a load behind the buffer and one on Q
       each make the flop count as used)
   * - K1
     - Checking the first butterfly index, or finding the map copy from an
       internal probe, would make the bench reach inside ``dut``, which
       the bench check forbids and the netlist runs cannot follow.
     - serious
     - The index-0 rule is an RTL assertion (Y3). The bench keeps to the
       ports and APB, and takes the copy edge from its own count of the
       period boundaries.
     - sign-off's design, bench and gatesim checks at both grades (run
       R5)
   * - K2
     - A frame counter does not remove A1's clear-meets-copy weakness,
       because the unknown is the ``clk`` edge at which a FLAGS write
       lands behind the synchronizers.
     - serious
     - Specification section 7.1 states that a write takes effect at the
       4th or 5th ``clk`` edge after its request edge. The
       ``commit_applied`` run sweeps the clear from 2 to 6 edges ahead of
       the copy at four ``clk`` phases and checks the flag at every
       offset against the rule, with UNDERRUN[0] set at the same edge and
       cleared by the same write as a witness that needs no cycle count.
     - ``make bench-fault``: the clear-wins mutant fails at the 4-edge
       offset of every phase, at both grades
   * - K3
     - The locked bench and A1's two locked limits files would fail every
       B0 landing, because B0 rewrites the bench and drops A1.
     - serious
     - The bench and A1's limits left the lock for this release; the
       vectors and both grades' limits stay locked. B0's bench is to
       return to the lock before any job that pushes speed, power or
       area.
     - ``signoff lock`` in CI (``make signoff-function``)
   * - K4
     - Extra-rule DRC markers cannot be listed, because the kit takes no
       waiver and a release of this size leaves the extra rules out.
     - serious
     - ``signoff/carrier_router_drc.toml`` runs sign-off's own drc with
       ``extra_rules = true``. The release run starts it on the final GDS
       beside the two grades and fails unless all three records name the
       same GDS. A marker would be fixed in the database, the GDS
       streamed again and both runs repeated.
     - the extra-rule run of release run R5 (no marker; also none on
       run L1's GDS)
   * - K5
     - The views check compared each port group's worst slack, so an
       optimistic arc at a port that is not its group's worst passed, and
       one offset at sign-off's driver and load stays optimistic at slower
       edges.
     - moderate
     - The derate difference goes into every index point of each arc's
       table, and the check compares every port for setup and hold at
       every corner and grade, failing a port optimistic by more than
       1 ps.
     - the views check of both grades (run R5); ``make views-fault``,
       whose planted arc sits at a port that is not its group's worst

5 Power recovery of stepping B0
===============================

The plan for release 1.4 (clock gating of B0 from the power analysis of
run W2) was read against the requirements, the sign-off command's notes on
the lock, mutants and power, W2's power analysis and the landed RTL of the
stream interfaces, register file, SRAM wrappers and transform register
(P1 to P5). Release 1.3 as landed was read once more for Z1 to Z4, with no
flow run for them. Each row names the fix and the run or check that shows
it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gated on the port valid alone, the skid buffer's head and tail
       registers would miss loads that come a cycle or more after the
       transfer, and ``pin_data`` would lose a held sample under
       backpressure.
     - serious
     - ``pin_data`` is gated on ``in*_tvalid & ~hold``, and the head and
       tail registers on exactly their own load terms. Only the
       ``pin_data`` gate takes a port.
     - the locked bench's workload and stalls runs; the port proof, with
       ``pin_data`` equal while ``pin_sample`` is high
   * - P2
     - Gating ``out*_tdata`` on a sample to present would change the
       port in cycles without a valid sample.
     - serious
     - The gate opens only while the load enable is high and the word at
       the read pointer or the pointer has changed since the register
       last loaded, so ``out*_tdata`` keeps B0's value in every cycle.
       It saved 0.38 mW at placement (record Q1) and stays.
     - the port proof against release 1.3; sign-off's mutants on the
       new RTL
   * - P3
     - Gated on write strobes, the register file's capture and response
       registers would return stale read data, and the sticky flags
       would never set.
     - serious
     - Capture registers are gated on ``take`` and response registers on
       the finish strobes, their existing load terms. FLAGS, the
       handshake state and the synchronizers stay ungated.
     - the registers, underrun_overrun and commit_applied runs of the
       locked bench; the port proof
   * - P4
     - A unit proof of the gated read-data registers or transform read
       ports at the unit's outputs fails, because B0 reloads them in
       cycles that nothing uses.
     - moderate
     - The proof is made at the ports of the top level, from reset, with
       every SRAM macro's array abstracted. The read-data gates open in
       the cycle after any access, read or write, and the transform read
       gate whenever its word can differ, so both registers equal B0's
       in every cycle. The only conditional registers are ``pin_data``
       and the SRAM address and write-data pins, each stated with its
       condition in the proof's report. The case is partly wrong: the
       kit's model changes read data on a write only with the read
       enable high too, which the wrappers never drive, so read data
       after a write is unchanged; gating on any access is exact either
       way.
     - ``make port-proof`` (k-induction, depth 20, closed at step 16;
       ``make port-proof-pdr`` also passes, in 17 minutes, outside the
       release) and ``make port-proof-fault`` (an address gate narrowed to writes
       and a ``pin_data`` condition widened to every cycle both fail)
   * - P5
     - A held-open enable that sign-off's mutant proof does not decide
       counts as a survivor against the locked bench.
     - moderate
     - Every enable keeps the ports exact. Sign-off's mutants ran on the
       new RTL before layout: 29 of 30 and 19 of 20 caught, bars 26 and
       14. Both survivors take a reset away from release 1.3 logic
       (``rtl/sync_cell.sv`` line 16, the request synchronizer's first
       stage, and ``rtl/frame_sequencer.sv`` line 540,
       ``analysis_stage_fetch``); no gate enable survives.
     - sign-off's mutants check of both grades
   * - Z1
     - ``runs/signoff.csv`` still held A1's two configurations.
     - minor
     - Their rows are dropped, and the table holds ``carrier_router`` and
       ``carrier_router_160`` only.
     - the record check of both grades
   * - Z2
     - The analysis transform sits in the south half and the synthesis
       transform in the north half, opposite the lines that they read and
       write.
     - moderate
     - The power analysis measures the switching power of nets over
       500 um by the units that they join: 1.48 mW at 137.5 MHz in run
       W2, of which the transforms' nets to any other unit carry 0.72 mW
       and to a delay line 0.002 mW, below six of the eleven savings.
       Region guides were still tried at placement (record H2). Per-slice
       guides cost 1.9 ns of setup, bank guides 11% of wire and 0.90 mW,
       a synthesis guide alone 0.04 mW, so none is taken. The placement
       picture marks each transform's place.
     - the power record's long-net section; record H2
   * - Z3
     - The integration notes gave the chip sign-off's power, in which the
       macros are about 13% low.
     - moderate
     - ``doc/integration.rst`` gives each grade a budget figure with the
       macros priced from their accesses and Liberty's energies beside
       sign-off's figure, and the IR drop scaled to it.
     - the power record and the integration notes
   * - Z4
     - The ECO stage sized every butterfly's ``turn[0]`` driver up
       whether or not it failed.
     - minor
     - The base flow sizes each ``turn[0]`` tree from its global-route
       load before detailed routing (slew at most 0.2 ns at the slow
       corner), and the ECO stage keeps no standing edit.
     - record H1; the ECO stage's edit list of the release run

6 Compact outline of stepping B0
================================

The plan for release 1.5 (a compact 2:1 outline of B0 beside the strip)
was read against the requirements, the specification's floorplan, pin,
clock, grid and spare sections, the strip's floorplan, macro, pin and spare
scripts, the SRAM LEFs and the strip's limits (CO1 to CO4). Release 1.4 as
landed was read once more for RV1 and RV2, with no flow run for them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CO1
     - Two cluster rows leave logic about 298 um from a cluster in the
       892 um compact band, and the spare script sorted every keep-out
       north or south by the core's middle, so the routing buffer's
       keep-out became a band edge. The spare count only counted cells.
     - serious
     - Rows follow the band's height (two for the strip, three here), a
       keep-out that touches neither core edge is a hole that clusters
       step off, and clusters also stand in the pin channels. ``make
       spares`` fails on a logic cell farther than the 250 um reach of
       specification section 15 from its nearest cluster, with a planted
       cell at the farthest point. The channel clusters change the
       strip's layout too (1,496 cells beyond the reach on the strip
       before), so the strip is signed off again in run W4.
     - trial S5; ``make spares`` and ``spares-fault`` on both outlines;
       runs W4 and X1
   * - CO2
     - The planned die could not be built (319.13 rows), and the nearest
       legal die gave 52.12%.
     - serious
     - Sites and rows are rounded up: 2,437.92 x 1,232.28 um, 320 rows,
       51.97% starting utilization, inside the locked windows.
     - record K1; the floorplan script's sizing line and the floorplan
       check's utilization and outline items
   * - CO3
     - The routing buffer's mid-band place had no orientation, and its
       alternative at the east end of the south row was infeasible.
     - serious
     - The buffer is centred in the band in the kit's orientation family.
       R0 and the mirrored place were built to global route. The placer
       puts the synthesis transforms north of the buffer in both, so the
       mirrored place (pins north) routed 0.7% less wire with 0.397 ns
       more 160 MHz slack and is taken. The plan's R0 is the one not
       taken.
     - record K1; the floorplan check's table place, orientation and
       centring items
   * - CO4
     - The slice widths did not add up, and the strip's column rule gives
       slices narrower than an analysis line.
     - serious
     - The compact outline has its own column rule from the north row
       (496.64 um slices plus 28.60 um of channel each, a 316.80 um
       centre) and a table of macro places. The strip keeps its own rule,
       and its placed DEF stayed unchanged with the outline-aware scripts.
     - record K1; the floorplan check's stream pin items; the stream port
       budgets of both compact grades in run X1
   * - RV1
     - Run records named the machine's absolute folders.
     - minor
     - Generators print folders relative to the checkout, and the records
       of W3's power analysis, H1 and H2 were written again that way.
       ``make records-paths`` fails on a machine path in ``runs/`` or
       ``doc/``, with a planted path.
     - CI's records-paths and records-paths-fault
   * - RV2
     - Fast-corner hold fell to +0.020 ns in run W3 while the skew
       doubled, and no record named the worst hold paths.
     - moderate
     - ``make hold-paths`` lists the worst fast-corner hold paths with
       launch and capture arrivals and their cause, for every outline's
       sign-off runs. In W3 the five worst are SRAM inputs with short data
       paths against the macro's hold time, not the gated subtree spread;
       the spread shows at register endpoints (capture 0.128 to 0.185 ns
       late, +0.055 ns at least).
     - record W3 hold paths; the hold-path lists of runs W4 and X1

7 Stepping C0
=============

The first plan for release 1.6, a 7% cut of B0's standard cells in a
smaller strip, was read against B0's registers and frame schedule and
withdrawn (AR1 to AR5). Its replacement, stepping C0 with six memories,
was read against the RTL, the benches, the port proof, the build and CI
(DM1 to DM4). Release 1.5 as landed was read once more for RC1, with no
flow run for it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR1
     - About 8,400 of the 11,300 scan flops are fixed by the function, the
       widths and the schedule, and the two butterflies of a stream cannot
       be shared, so a 7% cut of the standard cells cannot be found; the
       realistic saving is 0.02 to 0.04 mm2.
     - withdrawn
     - The plan was withdrawn. C0 takes its area from the memories, and
       B0's standard cells are left as they are.
     - specification section 19.1
   * - AR2
     - The floorplan cut and the sign-off goal were on different bases
       (hold buffers, spares and repair stay).
     - withdrawn
     - Withdrawn with AR1. C0's cell area is held to B0's within 1% by the
       specification's limit, and its die comes from the macros.
     - goal ``cell_area_um2`` of both C0 configurations
   * - AR3
     - The die goals were locked before the cut existed, with less than a
       row of room in height.
     - withdrawn
     - Withdrawn with AR1. C0's die is derived from known areas, and its
       goals allow one more row and a few more sites.
     - the floorplan stage's sizing report and the die goals
   * - AR4
     - The compact outline would have failed its floorplan check on a
       smaller netlist.
     - withdrawn
     - Withdrawn with AR1. The compact outline keeps B0's netlist.
     - ``make b0-unchanged``
   * - AR5
     - The port proof matches registers by name and could not follow
       removed or shared registers.
     - withdrawn
     - Withdrawn with AR1. C0 removes no register of B0's units, and its
       proof relates macro pins (DM1).
     - ``make c0-proof``
   * - DM1
     - The planned proof invariant failed at reset, because reset never
       clears the arrays, and the existing port proof matched macros by
       instance name and could not run on C0.
     - serious
     - C0's proof relates macro pins: each pair's enables, write enable
       and address equal both B0 lines', its write data is theirs side by
       side, and the single-port buffer's pins equal B0's port A or B when
       that port is enabled, with assertions on B0 that its two ports are
       never enabled together and that a pair's two lines agree. Read data
       is driven from B0's free words, so any array content is covered. It
       is a sequential proof from reset in func mode at depth 20, with a
       macro map, its assumptions written down and one planted fault for
       each correspondence (specification section 19.3). k-induction
       closes at step 16 and PDR agrees. Shift is left to C0's scan-shift
       bench.
     - ``make c0-proof``, ``c0-proof-ci`` (CI, 300 s wall limit) and
       ``c0-proof-fault``; record CP1
   * - DM2
     - The locked bench runner took B0's design description and macro
       models, so C0 would not elaborate.
     - serious
     - C0 has its own design descriptions (``design_c0.json`` and
       ``design_c0_160.json``) listing its wrappers and the 256x64 model,
       and sign-off's bench, FIGURE lines and mutants run from them. The
       project's bench targets take the design file from ``STEPPING``, and
       ``tb/run.sh`` stays B0's (``make STEPPING=c0 bench`` stops and names
       the targets that serve C0).
     - sign-off's bench, coverage and mutants on both C0 configurations
       (record B3, run CS1); ``make STEPPING=c0 bench-sim``
   * - DM3
     - Built as an outline, C0 would have placed B0's netlist or
       overwritten it, since the outline switch changed only the layout
       folder and table.
     - serious
     - C0 is a variant (``STEPPING=c0``) with its own design description,
       netlist, common sign-off settings with the 256x64 among the macros,
       outline table and build folder ``build/c0``. ``make b0-unchanged``
       compares B0's netlist and both B0 DEFs with their signed-off
       digests after the release builds all three layouts, and CI checks
       B0's netlist after running both chains, each with a planted digest.
     - ``make b0-unchanged`` and ``b0-unchanged-fault`` in the release run;
       ``b0-unchanged-ci`` in CI
   * - DM4
     - CI took 951 s for B0 alone, and C0's bench and mutants add about
       580 s before its synthesis, placement and proof.
     - serious
     - CI runs B0's chain and the released derivative's side by side
       (C0's in release 1.6, C1's as two parts now), the derivative's proof
       runs under a 300 s wall limit there with PDR and the planted faults
       left to the release, and the release states its thread split (three
       threads for each layout's grades and two for its extra-rule DRC).
     - the CI rehearsals (records CI1 and CI5) and the release run
       (record R9)
   * - RC1
     - In the compact outline stream 2's output interface sat mid-band,
       about 500 um from its pins, with a 468 um input wire on
       ``out2_tready``, and release 1.5 answered with a larger reserve on
       every model instead of a placement at the pins.
     - moderate
     - A placement check measures every stream port of every layout: the
       register reach to its first or last register (1,100 um) and the
       wire from the pin to its first cell (400 um), both derived in
       specification section 19.5, with planted faults. The compact
       outline's output interfaces and C0's input and output interfaces
       are guided to their pins for global placement. The compact outline
       was placed again (``out2_tready``'s wire 471 to 260 um, DEF md5
       0d6461a0... against X1's 71070009...) and signed off again at both
       grades (run X3); the strip passes unchanged.
     - ``make port-reach``, ``port-reach-final`` and ``port-reach-fault`` on
       the three layouts; records Y1, Y2, X2 and X3

8 Stepping C1
=============

Release 1.6 as landed was read for FD1 to FD5, with no flow run for them.
The plan for C1, a 175 MHz grade of the cost-down strip in C0's die, was
then read against C0's measured slack, utilization, power and port reach,
and its four serious faults (SP1 to SP4) were fixed in the plan before any
work on C1.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP1
     - The cell-area allowance could not be spent: C0's logic draws about
       28 uW per 1,000 um2 at 137.5 MHz, and its power margins were 0.37,
       0.40 and about 0.49 mW at the three grades.
     - serious
     - The release rule uses C1's own limits, every RTL and layout change
       carries a power estimate at the three grades, and the savings are
       named: C1's layout carries about half of C0's hold cells, and the
       control units lie by their loads.
     - the placed-power record of C1's changes and the power record of
       C1's sign-off at each grade
   * - SP2
     - A C1 that is not a drop-in could replace C0 (a die 17 sites wider
       passes the window with other pins and straps), the netlist had
       2,675 um2 of room under 52%, and a failed C1 left ``make release``
       nothing to ship.
     - serious
     - C0's die is the locked goal, the drop-in check holds C1's pins and
       TopMetal1 straps to a table written from C0's hand-off LEF, the
       copies add 504.4 um2 (51.92% start), and ``make release`` builds
       the derivative that ``DERIVATIVE`` names, C1 or C0.
     - ``make drop-in``, ``drop-in-final`` and their faults; the floorplan
       check's start utilization; ``make release DERIVATIVE=c0``
   * - SP3
     - A per-slice coefficient copy had no legal form: from the macro's
       data output it breaks the read-data reach and read budget, and from
       the read-data register it adds a stage.
     - serious
     - No coefficient copy. The broadcast is closed by placement and drive,
       and the schedule in cycles stays C0's.
     - C1's proof against C0 (record Q2) and C1's slack by class
   * - SP4
     - The port reach limit derived again at 175 MHz (about 400 um) fails
       C0's own placement (437 um at ``in0_tvalid``).
     - serious
     - The limit is derived in specification section 20.1 (400 um), the
       port reach check takes it for C1, and C1's stream guides are 160 by
       150 um (357.5 um at most, record N10).
     - ``make port-reach``, ``port-reach-final`` and ``port-reach-fault`` on
       C1
   * - FD1
     - C0's worst setup path at both grades starts at the sequencer's one
       operand-stage kind register at the west end and ends at slice 3's
       lane 0.
     - moderate
     - A copy of the register in every multiply slice, loaded from the
       same next state, in its slice, and the sequencer at the strip's
       middle (18.7 um from it as placed in run N24).
     - C1's proof against C0 and its faults; the control-unit placement
       check; C1's slack by class
   * - FD2
     - The routing map lies in slice 0, about 1,500 um from the routing
       buffer, in a west end at 94% of its fill, and the last global-route
       edge stays over capacity.
     - moderate
     - The map is guided beside the buffer (522.2 um at its 90th
       percentile against a 550 um limit, record N20), and the west end is
       no longer the tightest area. Global routing still ends with one
       edge one track over its adjusted capacity, elsewhere and with free
       tracks, in every C1 run at the release thread counts; this stays
       open.
     - the control-unit placement check; records N4 and N20
   * - FD3
     - C0's slice 2 holds no lane.
     - minor
     - Two lanes in each slice, every lane with all its registers in its
       slice.
     - the control-unit placement check
   * - FD4
     - C0 carries 1,196 more hold cells than B0 on transform scan
       stitches, cause not traced.
     - minor
     - Traced (record J4): a top branch of the clock tree passes between a
       transform register's word gates, and the links across it see up to
       0.18 ns of skew in the global-route estimate. The cause is in the
       tree, not in the stitch order, so C1 keeps stitching by location;
       stitching by gate (trial J6) saved 23 cells and tripled the scan
       wire. C1's signed-off layout carries 94 transform stitch cells
       against C0's 737 (1,807 hold cells in all against 3,681), which no
       rule holds, and those 94 were not traced.
     - ``make hold-cells`` and ``stitch-trace`` on each layout
   * - FD5
     - The plan said a 256x64 access costs within 5% of a 256x32 access;
       the kit's Liberty gives about 1.9 times.
     - minor
     - Wrong in the plan only. The specification already states the
       measured energies (section 19.1), and nothing in the project
       changes.
     - specification section 19.1
