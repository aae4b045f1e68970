Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pins against the floorplan,
timing budgets, clock and power plans, and the design's own hazards. Each
finding below gave a fix that is now in the specification. The last column
names the test or run that covers it and its status at the commit named in
the README. Rows P1 to P11 cover the release 2.0 power plan (specification,
Release 2.0 power changes), reviewed in the same way from the requirements
and the plan alone. Rows M1 to M4 cover the release 2.1 metal-only change
(specification, Soft-symbol range and Release 2.1 metal-only ECO), and R22
the change as a whole. Rows C1 to C4 cover the compact derivative of release
3.0 (specification, Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pass has an odd number of positions, so at a pass boundary one word
       serves one chip and the next word is read in the following cycle. A
       sample write that won that cycle told the read-data register both to
       load and to hold, so a chip was lost or overwritten and lanes at the
       group edge added a wrong term.
     - serious
     - Only sample writes stall the search. A landed word is always captured
       in a two-word read buffer per port ahead of the chip select, and a
       read issues only when a place will be free. The stall freezes the
       address counters, chip selects, root, PN generator and windows, lane
       input registers and accumulators.
     - bench runs ``stalls_even`` and ``stalls_odd``, and ``lanes`` and
       ``config`` (jittered sample instants sweep the write position over
       the pass period with W odd and even, bit-exact), and the assertions
       in ``each_search`` that the stream position holds in a stall and
       steps by exactly one otherwise
   * - R2
     - At 16 lanes passes took 16,832 cycles a segment against 16,384,
       because each pass repeated a tail of L/2 - 1 cycles and finger reads
       stalled the search.
     - serious
     - Passes alternate antennas and start every 256 cycles, the tail of one
       overlapping the head of the next from the other buffer. Finger reads
       use only free port cycles.
     - bench run ``workload``: ``FIGURE window_cycles`` and ``FIGURE lanes``
       against the goals (24,576 and 1.05 x 262,144 / L)
   * - R3
     - Expiry was tested only at acceptance, so a queued attempt, or one
       accepted with W = C - 1,000, was searched on overwritten samples and
       gave a wrong report with no error.
     - serious
     - The test is made when each segment's search starts and when the
       finger engine starts.
     - bench run ``errors`` (a queued attempt overwritten while it waits,
       attempts just inside and outside the ring)
   * - R4
     - The reset flush reached the other domain two edges late, so a core
       reset mid-packet left ``cmd_ready`` high during the crossing, and a
       fabric reset let the core read a stale word.
     - serious
     - Either reset pin starts a flush of both sides, and ``cmd_ready`` and
       ``rpt_valid`` are 0 while it is in force. The flush was first asserted
       asynchronously on both sides, which R13 replaced.
     - bench runs ``reset_core`` and ``reset_fab`` with the bench's
       assertions on transfers during reset, and a packet in the first
       cycle after each reset ends
   * - R5
     - After a reset of one domain the two ends of the link lost framing, so
       a payload word was executed as a header, or two packets merged.
     - serious
     - Bit 31 marks header words in both directions. After a flush or a
       framing error the parser discards words up to the next header.
     - bench runs ``reset_core`` (reset in mid-command) and ``reset_fab``
       (reset in mid-report), and ``errors`` (stray payload, cut packet)
   * - R6
     - A time load moved W of accepted attempts, let an attempt read air
       from before and after the load, or left an attempt waiting millions
       of chips with the queue full. An odd value split words across chip
       pairs.
     - serious
     - A time load is refused unless the block is idle, and odd values are
       refused. Reset and a time load set the first valid chip. Spans before
       it expire, and spans ending more than 2^20 chips ahead get a range
       report.
     - bench run ``errors`` (time load while busy, odd time load, window
       before the first valid chip, window too far ahead)
   * - R7
     - With ``sym_ready`` low an attempt was abandoned mid-header and the
       next attempt's symbols followed with no frame boundary.
     - serious
     - ``sym_first`` marks each frame's first symbol. An abandoned frame ends
       without ``sym_last`` and the overrun report names the attempt.
     - bench run ``overrun``
   * - R8
     - The stall bound ignored finger catch-up reads, so at 12 lanes a
       segment reached about 25,200 cycles.
     - minor
     - Finger reads use only free port cycles, so only writes stall.
     - bench run ``workload``, whose finger catch-up overlaps the next
       attempt's search
   * - R9
     - Alignment stated as chip m meeting PN chip m at lane 0 holds only in
       pass 0, and would search the same offsets in every pass.
     - minor
     - Alignment is stated in stream positions: position m carries buffer
       chip W + 256 s + g L/2 + m and PN chip W + 256 s + m.
     - bench run ``lanes`` (every lane 0 to 17 reported in three groups or
       more and on both antennas, weak paths in every group; the noise mean
       covers all 512 offsets)
   * - R10
     - A 100 um channel between the chip buffers held capture and arbiter
       cells and 35 pin nets near full density.
     - minor
     - The channel is 200 um and holds only the sample input registers.
     - ``scripts/check_floorplan.py`` in CI and the placement density of
       the first placed run
   * - R11
     - Chip times are compared modulo 2^32, so 2^31 chips (about 29
       minutes) after a reset or time load a window just ahead of C read as
       before the first valid chip F, and every attempt expired for the next
       29 minutes. The busy test against D turned over in the same way, 2^31
       chips after the engine last finished.
     - serious
     - F is compared only until the ring is full (C - F has reached 1,024),
       and D only until C - D has exceeded 960. The guard and overrun tests
       imply both comparisons from then on.
     - ``make check-chip-time`` (the counter is moved by 2^31 inside the RTL;
       it failed on the earlier RTL with an expired and a busy report) and
       the model tests of windows 2^31 chips after F and D and across the
       2^32 wrap
   * - R12
     - Grid energies are sums over S segments, but the noise mean was carried
       between attempts unscaled. With noise of 1,000 a segment, F = 4.0 and
       k = 4, an attempt of S = 1 after one of S = 8 got a threshold of
       30,248 and missed a path of 10,000, and the reverse order reported
       four noise offsets.
     - serious
     - N is kept per segment in 25.7 format from floor(sum / 4 S), and
       T = (N x S x F) >> 11.
     - model test of the example (it failed on the earlier model), and bench
       run ``config``, whose last attempts alternate S with paths just above
       the threshold
   * - R13
     - The flush was asserted asynchronously on both sides by either reset
       pin. A fabric reset cleared the parser and report formatter at any
       phase of ``clk_core`` while the queue and configuration registers
       that they feed kept running, and a core reset changed ``cmd_ready``
       and ``rpt_valid`` off the ``clk_fab`` edges. Each domain's own reset
       also zeroed its FIFO pointers under the other, running side.
     - serious
     - A request flop set by either pin reaches the fabric side through a
       synchronizer. The fabric side closes and raises a flush request, the
       core side flushes its FIFO ends, parser and formatter synchronously
       and acknowledges, and the fabric side zeroes its own ends and reopens
       after the acknowledge, in a four-phase handshake. Only both pins low
       together clear pointers and FIFO words asynchronously. The core side
       also closes on its own synchronizer of the request flop, so that a
       command word recorded at the edge that meets a fabric reset, which a
       card controller may clear at once with the pin, never reaches the
       parser.
     - the bench's port-timing monitor (it failed ``reset_core`` on the
       earlier RTL) and ``make check-link`` (1,000 reset pulses at random
       phases during command traffic, which found register changes off the
       clock edges and pointer jumps on the earlier RTL; fabric reset sweeps
       with a controller that clears its outputs at the next edge and at
       once, which fail release 4.0's link with the transfer skewed)
   * - R14
     - Attempts detected while the finger engine was busy had no stated place
       to wait or limit. The RTL kept them in the engine's hold register, the
       peak unit and the searcher's hand-off slot and lost none, but the model
       had no hand-off slot and expired an attempt that the RTL searched.
     - moderate
     - The specification lists every waiting place, and the model has the
       hand-off slot.
     - bench run ``overrun`` (two attempts wait for the engine and two for
       the peak unit while a frame is held back, one expires in the queue,
       a status report while they wait) and the model test of the chain
   * - R15
     - A time load did not say which sample became chip T. It dropped a
       partly assembled word, and the delay through the command FIFO could
       move it across a sample, so reported offsets could be wrong by an
       unknown amount.
     - serious
     - The load takes effect at the next word boundary and drops no sample.
       The parser holds the next packet until then, and a time-loaded report
       returns the chip time that the load replaced.
     - bench run ``errors`` (loads with none, one and three samples of a
       word in) and ``make check-chip-time`` (both failed on the earlier RTL)
   * - R16
     - The core frozen at RTL freeze was 3.98:1, but the ring margins made the
       die 3,080.16 x 808.92 um, 3.81:1, and chip integration abuts the die
       between the downconverter and the decoder.
     - moderate
     - 197 rows make the die 3,160.32 x 790.02 um, 4:1 within one site, under
       the locked die area. The floorplan stage refuses a die off 4:1.
     - ``make check-floorplan`` (its bad case carries the old outline) and the
       sign-off's die-area goal, ``runs/outline_4to1.rst``
   * - R17
     - Neither mode's constraints bounded transitions, so data nets were held
       only to the library's 2.51 ns, 30% of the core period. A clock-gate
       enable once reached 3.53 ns.
     - moderate
     - 1.0 ns on data and 0.3 ns on clock nets in both modes, repaired to 80%
       at every stage and by an ECO on the routed layout, with the scan
       ports released from case analysis for the repairs.
     - the sign-off's electrical check (it failed at 1.238 ns before the scan
       ports were released), ``runs/outline_4to1.rst``
   * - R18
     - The clipped-symbol count of release 1.1 is read and cleared by a
       status report while the combiner may flag a saturated symbol in the
       same cycle, so a symbol could be counted twice or lost, and the model
       cannot know the cycle of a flag near a status request.
     - moderate
     - The count is taken in the cycle the status report loads its slot, and
       a flag in that cycle starts the next count at 1. The model refuses a
       status request within 40 chips of a saturated symbol's entry.
     - ``make check-clip-count`` (22 flags in a load cycle over 1,083
       reports; fails on an RTL copy that drops such a flag), bench run
       ``clipping``, model tests
   * - R19
     - Release 1.1 as a new layout would move every cell, pin timing and the
       clock insertion that the chip has balanced against release 1.0.
     - moderate
     - An ECO on the release 1.0 routed layout: no start cell moves, the
       patch's cells go into free sites, and only the patch's cells and nets
       are repaired. LEF, pin order and supply pins stay identical.
     - the sign-off's ``frozen`` check, ``runs/eco_clip_count.rst``, the
       hand-off manifest's comparison with release 1.0
   * - R20
     - Further draws of the sign-off's mutant check (``--seed 2`` and ``3``)
       caught only 24 and 22 of 30. No run reset a domain with its
       synchronizers in mid-flush, offered a sample in the cycles a reset
       synchronizer still holds, held the link shut in scan mode, or compared
       the segment cycle count exactly. Two fabric-reset outcomes ran only in
       the model.
     - moderate
     - The bench checks samples and the link around every reset end, a case
       event holds ``rpt_ready`` low, another holds the samples back, and a
       flagged fabric reset lets them run on. The cases reach S of 17, a
       time-load tag with bit 6 clear, a full output queue and a divider
       remainder. Mutants that cannot change an output with scan mode at 0
       are proved so.
     - the sign-off's mutant check with the default draw and ``--seed 2``,
       ``3`` and ``4``, ``make check-mutants`` (23 proofs),
       ``make check-discard-count``, bench runs ``clipping``, ``reset_fab``,
       ``stalls_even``, ``config``, ``runs/mutant_draws.rst``
   * - P1
     - A ``signoff/pending`` beside ``tb/pending`` stops every sign-off run,
       CI's included, with an error.
     - serious
     - ``tb/pending`` is the only list of open items, and no
       ``signoff/pending`` is kept.
     - CI and ``make signoff`` with ``tb/pending`` as the only list
   * - P2
     - An open row fails ``--release``, so a power miss would turn a
       signed-off block into one that cannot be handed over.
     - serious
     - Release 2.0 is cut only after ``SIGNOFF PASS`` and a passing
       ``--release``. Otherwise the best layout lands as not signed off and
       release 1.2 stays the hand-off.
     - ``make signoff`` and ``signoff run --release`` from a clean checkout
       (``runs/release_2.0.rst``)
   * - P3
     - Spare scan flops on no chain fail ``make check-scan`` and the
       floorplan check.
     - moderate
     - Spare flops are placed before stitching and join the eight chains.
     - ``make check-scan`` and ``make check-floorplan`` on the layout with
       its spares
   * - P4
     - A power-built tree moves the mean insertion delay that the chip
       balances its neighbours against, while the block's own sign-off still
       passes.
     - serious
     - The tree's cells and aim are chosen so that the mean insertion delay
       stays within 0.1 ns of release 1.2's, and the ``clk_fab`` delay
       buffers stop before its mean passes that of ``clk_core``.
     - both releases' ``clock_insertion.rst`` compared at every corner
       (``runs/power_recovery.rst``)
   * - P5
     - Power-only enables bring mutants that the locked bench cannot see,
       and the default draw follows the RTL's text.
     - moderate
     - The mutant check runs on each RTL change before its layout, and each
       survivor in new logic gets a proof or a case.
     - the sign-off's mutant check on each RTL change, ``make
       check-mutants`` (``grid_landing``), ``runs/mutant_draws.rst``
   * - P6
     - The four enables of the first plan gate 528 flops, at most 2.3 mW even
       if never clocked, so the 2.77 mW target rested on a tree rebuild with
       no estimate, and the plan gave no estimate or order for any change.
     - moderate
     - Each change has an estimate from the analysis, the changes are
       ordered by it, and the parser and fetch enables were added.
     - ``runs/power_analysis.rst``, ``runs/power_recovery.rst``
   * - P7
     - A clock gate ahead of the sample registers delays the clock of port
       registers that the chip times against, which the mean insertion
       delay cannot show (32 of 8,114 sinks).
     - moderate
     - The sign-off's clock check holds every port register's arrival near
       the mean, and the sample registers' arrival is compared with the rest.
     - the sign-off's ``clocks`` check (port skew at every corner)
   * - P8
     - The plan gave no figure for the tree's transition aim, and routing and
       extraction raise transitions after the tree is built.
     - moderate
     - The tree aims at 0.25 ns at the slow corner. The routed layout is
       judged against 0.3 ns at the slow corner and 150 ps at the typical
       one.
     - the sign-off's ``electrical`` and ``clocks`` checks
   * - P9
     - Spare scan flops on the free-running tree cost about 4.4 uW each, a
       flop on a chain cannot have all its inputs tied, and the sample
       channel is an exclusive region.
     - moderate
     - Spare flops hold their own output, their reset is tied, and they take
       their clock from the nearest gate that is open in 4% of the cycles or
       less (a gate with its enable tied low read as a constant to the timer
       in scan mode and failed the sign-off's ``constrained`` check). The
       channel spares sit at the channel's mouth outside the region.
     - ``make check-scan``, the sign-off's ``structure``, ``constrained`` and
       ``power`` checks, ``doc/integration.rst``, ``runs/power_recovery.rst``
   * - P10
     - If ``in_stream`` in the window enable were the root register's own
       flag, the first PN chip of every segment would be lost.
     - minor
     - The enable uses the searcher's stream flag that the same edge shifts
       into ``bcast_valid[0]``.
     - all ten bench runs, bit-exact
   * - P11
     - The plan left out how small changes are measured, how power-only
       mutants are answered, the power of delay buffers, the hand-off LEF,
       the cell ceiling and the other mutant draws.
     - minor
     - The plan states each of them.
     - ``runs/power_recovery.rst``, the hand-off manifest, the sign-off's
       ``size`` check
   * - R21
     - Release 1.2 drew 18.27 mW on the workload, 72% of it in flops and the
       clock tree, with registers clocked in cycles in which they do not
       change (the lane input registers in 99.9% of the cycles, changing in
       53.5%) and a tree of ``sg13g2_buf_16`` behind every gate.
     - moderate
     - Clock enables where no register changes, a tree of small buffers
       within 0.1 ns of release 1.2's insertion delay, spare cells, release
       2.0 on a new layout with the outline and pins of release 1.2
       (specification, Release 2.0 power changes).
     - the sign-off's power check and ``power_mw`` goal (15.09 mW against
       15.5), ``runs/power_analysis.rst``, ``runs/power_recovery.rst``, the
       mutant check on each RTL change and draws 2 to 4, ``make
       check-mutants``, both releases' ``clock_insertion.rst``, the hand-off
       manifest
   * - M1
     - A setting bit loaded at the packet's commit misses a write in a
       non-final word, and one loaded on its own word keeps a write from a
       packet that is later cut. Either differs from the model, and a case
       that only toggles the bit between frames does not see it.
     - serious
     - The bit follows the other fields: the working copy loads it with its
       word on the working copy's clock gate, the settings register loads it
       at the commit, and each header reloads the working copy from the
       settings.
     - case ``symmetric`` (the bit in the first word of two, in packets cut
       by a header and by a fabric reset, beside a bad word) on the RTL and
       on both netlists from every start state (the sign-off's ``bench`` and
       ``gatesim``); RTL copies that load the bit on its word alone or at
       the commit alone fail it (``runs/symmetric_range_function.rst``)
   * - M2
     - A spare flop that keeps its reset on the tie-high cell starts at 1 in
       the gate-level runs from all ones, so the locked runs with symbols of
       0x80 fail, and on silicon the range survives a core reset.
     - serious
     - Both spare flops take their reset from leaves of the core reset net,
       behind its scan bypass.
     - the sign-off's ``gatesim`` (eleven runs on both netlists from every
       start state), the core reset with the bit set in case ``symmetric``,
       and ``eco/spare_eco.py``, which fails a flop whose reset root differs
       from the parser's settings register's
   * - M3
     - ``[frozen]`` with the ECO's metal layers under ``layers`` fails every
       rewired net, and with the router's own database as its start cannot
       run.
     - moderate
     - The start is release 2.0's final DEF rebuilt by ``make``, ``layers``
       names only the power grid's TopVia1, TopMetal1, TopVia2 and
       TopMetal2, and ``keep`` holds the base layers, pins, pin order and
       outline.
     - ``make signoff`` ending SIGNOFF PASS with ``frozen`` 8 of 8 and the
       goals of 0 cells added, removed, moved and resized
       (``runs/release_2.1.rst``)
   * - M4
     - A chip that keeps release 2.0's scan patterns expects the used spare
       flops to capture their own output, so good dies fail at the tester.
     - moderate
     - The integration notes say that the patterns are regenerated, and why,
       while the chains, their order and the scan listing stay release
       2.0's.
     - ``doc/integration.rst`` (Release 2.1), the hand-off manifest (scan
       listing identical), ``make check-scan`` on the ECO netlist
   * - R22
     - The channel decoder of the next card revision takes soft symbols of
       -127 to 127, and release 2.0 is in the chip's floorplan with base
       layers that the chip will be built with.
     - moderate
     - A configuration bit selects the range, and release 2.1 adds it as a
       metal-only ECO on release 2.0's spare cells (specification,
       Soft-symbol range and Release 2.1 metal-only ECO).
     - ``make signoff`` with ``[frozen]``, ``eco/spare_eco.py``'s comparison
       with the new synthesis and its bad patch, ``make
       equivalence-routed``, ``runs/eco_symmetric_range.rst``,
       ``runs/release_2.1.rst``, the hand-off manifest with the GDS compared
       layer by layer
   * - C1
     - The derivative's settings and synthesis go through
       ``flow/common.tcl``, ``flow/flow.mk`` and ``tools/synth.tcl``, which
       release 2.1's ECO reads as well. A change there rebuilds and reroutes
       release 2.1 on Metal1 to Metal5, the layers whose masks the current
       ASIC has ordered, and ``SIGNOFF PASS`` with ``[frozen]`` and a record
       within 2% still passes it.
     - serious
     - ``FLOW_SETTINGS`` and ``CONFIG_NAME`` choose the configuration, and
       their defaults are release 2.1's. Synthesis is unchanged, and
       ``flow/common.tcl`` sources ``flow/settings.tcl`` unless
       ``FLOW_SETTINGS`` is set.
     - the release 3.0 clean build, in which release 2.1's synthesized
       netlist and the ECO's ``final.def`` are byte for byte those of its
       recorded run and its views equal ``runs/handoff_manifest_2.1.rst``, the
       GDS layer by layer (``runs/release_3.0.rst``)
   * - C2
     - A fallback outline one row larger (176 rows, 2,842.56 x 710.64 um,
       2,020,037 um2) does not fit the slot, and with the die-area goal
       pending ``--release`` cannot pass.
     - serious
     - Release 3.0 is cut only at the slot, with both configurations
       passing the release bars. No fallback was needed, because the first
       layout at 175 rows closed.
     - ``signoff run --release`` on both configurations
       (``runs/release_3.0.rst``), the ``die_area_um2`` goal in
       ``signoff/revelstoke_each_compact.toml`` and the floorplan check's
       outline goals
   * - C3
     - With ``TOP`` shared, the derivative's spare listing, pictures, power
       analysis and hand-off readback write or read release 2.1's files and
       run folder (``doc/spares.rst``, ``runs/routed.png``,
       ``build/signoff/revelstoke_each``), and the listing's pattern misses
       the new clusters.
     - moderate
     - ``CONFIG_NAME`` names the build folder, the sign-off run folder, the
       views, the listing (``doc/spares_compact.rst``) and the pictures
       (``runs/*_compact.png``). The listing reads any
       ``spare_<area>_<index>`` cluster.
     - the release commit, in which release 2.1's listing and pictures are
       unchanged (``doc/spares.rst`` regenerated byte for byte), and the
       derivative's power analysis and readback, which name
       ``build/signoff/revelstoke_each_compact``
   * - C4
     - Different synthesis settings for the derivative make a netlist that
       nothing in CI proves or simulates, so a wrong area mapping lands.
     - moderate
     - The derivative's synthesis settings are release 2.1's, so its
       netlist is the same, and CI proves the derivative's synthesized and
       placed netlists equal to the RTL.
     - CI (``make test``), ``make signoff-compact``'s
       ``equivalence-routed``, and the sign-off's ``gatesim`` on both
       netlists
   * - S1
     - ``make power-analysis`` simulates ``+test=workload`` at the bench's
       default 8.477 ns and requires its cycle count to match the sign-off's
       workload within two cycles. At 122.88 MHz the sign-off runs
       ``workload_x100`` (about 144,500 cycles), so the breakdown stops, and
       on ``workload_x100`` it finds no lane figure, which the bench prints
       only in its ``workload`` run.
     - serious
     - The analysis simulates the configuration's own ``[power]`` workload
       at the grade's period, reads the instant count under that case's
       name and the lane count from ``rtl/each_pkg.sv``, and fails on a
       period or case that does not match.
     - ``make power-analysis-compact`` and ``make power-analysis`` on
       release 3.0's and release 2.1's sign-off runs, byte for byte their
       tables, then ``make power-analysis-x100`` on the faster grade's run
       (``runs/power_grades.rst``)
   * - S2
     - Counting the whole clock tree, every gate and the SRAMs' clock as
       power that scales with the clock puts release 3.0's layout near
       15.53 mW at 122.88 MHz. The gated branches and SRAM accesses scale
       with the work per unit of air time, so far less rises.
     - serious
     - The estimate counts the buffers above the gates, the gate cells, the
       SRAMs' idle clocks and the registers behind no gate (3.280 mW), which
       gives a rise of 0.137 mW and 15.397 mW. The measured figure is
       15.409 mW, and the record explains the 0.012 mW between them.
     - the estimate beside the sign-off's 15.409 mW, by unit, kind and tree
       position (``runs/power_grades.rst``)
   * - S3
     - The sign-off's power needs detailed routing, and two layouts of the
       same RTL differ by a few tenths of a milliwatt, so an attempt judged
       at placement or global route cannot settle a 0.15 mW margin.
     - moderate
     - No new layout was needed: release 3.0's routed layout meets 15.5 mW
       at 122.88 MHz by the sign-off's own power check, and no attempt was
       screened or routed.
     - the faster grade's full sign-off on release 3.0's layout with
       ``--record`` (``runs/signoff.csv``), and the release 3.1 clean build,
       whose ``final.def`` is byte for byte release 3.0's
       (``runs/release_3.1.rst``)
   * - S4
     - Withholding release 3.1 after three missed attempts would leave the
       next ASIC with no views for the faster grade, where the requirements
       let the hand-off and release go on from the best routed database
       with the miss listed.
     - moderate
     - Both grades pass, so ``tb/pending`` stays empty, and the README and
       the integration notes say that both grades are signed off and which
       files belong to each.
     - ``signoff run --release`` on all three configurations in the release
       record (``runs/release_3.1.rst``), README Release 3.1 and
       ``doc/integration.rst``
   * - H1
     - The abstract obstructs TopMetal2 over the whole outline and the supply
       pins end inside it, so no chip strap can join them without a short
       against the obstruction.
     - serious
     - The hand-off LEF opens TopMetal2 over each supply pin shape and the
       strips from its ends to the outline, grown by the TM2.b spacing of
       2.00 um. An opening only as wide as the pin left a short along both
       long edges of every joined pin in the test top's router.
     - ``make check-supply-strips`` on each hand-off with its bad input (a
       TopMetal2 square in one strip), and the three-copy test top's
       power-grid check on every copy (``runs/handoff_models.rst``)
   * - H2
     - A recovery or setup arc against one clock cannot carry the reset
       bound, because each reset pin reaches flops of both clocks and the
       other clock's crossing bound brings the insertion back, and a form
       kept only in the hand-off constraints would leave the models byte for
       byte release 3.1's.
     - serious
     - The functional models have no arc on the bounded pins (both resets
       and the scan input whose chain starts on ``clk_fab`` flops).
       ``bounds_<corner>.sdc`` and ``check_bounds.tcl`` time their bounds
       on the netlist and SPEF for every copy.
     - ``make check-handoff`` on each hand-off: the comparison that expects
       no arc on exactly the bounded pins, its failure on release 3.1's
       functional models, and the bound script at both transition ends
       against the netlist sessions (``runs/handoff_models.rst``)
   * - H3
     - The readback compares the models with the netlist only with every
       pin driven by a buffer and no wire, and no run shows that the tables
       follow the netlist at the transitions that a chip's wires give.
     - serious
     - The comparison sets the transition at every pin in place of the
       driving cell, at 0.02 ns and at the largest transitions that the
       integration notes allow (0.64 ns data, 0.30 ns clocks). It found
       ``scan_en`` up to 40 ps optimistic at slow edges, and the test-mode
       models carry a 45 ps margin on that pin.
     - ``make check-handoff`` pin by pin on all three hand-offs, and the
       three-copy test top timed through the models and flat with its real
       wires (``runs/handoff_models.rst``)
   * - H4
     - ``scan_en`` is held constant in both modes, so a shift model written
       from the block's own shift constraints has no arc for it, and its
       paths are timed nowhere.
     - serious
     - The test-mode constraints and models hold ``scan_mode`` at 1 and
       leave ``scan_en`` free, with both clocks at the tester rate.
     - the test-mode models of every hand-off and corner, and the netlist
       slack of ``scan_en`` at each corner (``doc/integration.rst``, Test)
   * - H5
     - Every sign-off of the block reads the platform's 0.1.3 cell library,
       so models on the kit's 0.1.4 would not match what was signed off.
     - moderate
     - The models, the hand-off constraints and their checks read the
       platform's copy. The kit's revision is reported beside it.
     - the whole block's timing on both revisions for each hand-off
       (``runs/handoff_models.rst``)
