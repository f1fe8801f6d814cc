=============
Design review
=============

The plan was reviewed against the requirements before any design work, and
the refined behaviour of the link buffers, the merge tree, the start filter
and the deframer was reviewed again in the same way. Each review worked
concrete cases through the design, recomputed its budgets and reported only
faults it could show with a failing case. Findings R1 to R18 come from the
plan review and S1 to S5 from the second review. C1 to C6 were found in the
first full sign-off pass and the closure work after it, by reasoning or from
the sign-off reports, and were worked the same way. E1 to E10 come from the
review of ECO 1 (busy hysteresis, release 1.1), which was given the
requirements, the specification with the change and the ECO plan before the
RTL patch was written. P1 to P10 come from the review of release 2.0's power
plan (specification, section Power, and the spare cells), given the
requirements, the specification and the interface before the gated RTL was
written. H1 to H7 come from the review of ECO 2 (busy history, release 2.1),
which was given the requirements, the specification and the interface with
the change, the ECO plan and the RTL patch, and worked its cases on release
2.0's routed layout. The ECO stage's targets that cover H1 to H3
(``make eco2-equiv``, ``make eco2-scan-shift``) run at commit 323dc5b, where
ECO 2 is built; release 3.0 holds the busy history in its RTL, on the scan
chains, and ``make busy-seen-tests`` runs ``+test=busy_seen`` on a patched
copy of the chip bench. Every fix below is part of the design as the
Bivalve-ROC specification describes it.

The last column names the test or run that covers each finding. Testbench
runs are named by their plusarg, and the progress line of each test names its
finding (for example ``[R1]``). Results are kept in the run records and the
sign-off report, not here.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single-bunch fill at full rate brings more non-neighbour hits inside
       one coincidence time than the window has entries. The next hit finds the
       window full, and a release needs a later time at the window input, which
       waits behind that hit. The window stalls, the buffers overflow and only
       a reset recovers.
     - serious
     - When the window is full and a hit matches nothing, the oldest entry is
       released unmerged and counted, and the hit takes its place. The oldest
       entry is the earliest, so the order holds.
     - ``+test=window``, a dense bunch of at least twice ``WINDOW_DEPTH``
       non-neighbour hits. The output goes on, and the events and
       ``WINDOW_FORCED`` match the model.
   * - R2
     - A link sends only hits, no markers, for more than 256 orbits, and its
       buffer is often empty. The old marker it holds ages past half the time
       range, the compare turns over, and its later hits leave after later hits
       of other links.
     - serious
     - The link's bound is the time of the newest hit or marker it delivered.
       It is shown only when the link holds nothing, renewed by every record
       and cleared by run arm.
     - ``+test=merge``, one link without markers for more than 256 orbits while
       the others send markers, output order checked against the model.
   * - R3
     - A run ends by disabling every link while the window holds entries.
       Nothing reaches the window to release them, and a run started more than
       256 orbits later finds a stale oldest entry that never leaves and blocks
       the rest.
     - serious
     - While no link is present and nothing is upstream, the window releases
       its entries in order. Run arm empties the window.
     - ``+test=window``, every link disabled with entries in the window, each
       entry seen to leave, then a new run more than 256 orbits later.
   * - R4
     - A front-end loses power while its link is locked. The lock flag in the
       stopped link domain cannot clear, the tree waits for that link for ever
       and the other buffers overflow.
     - serious
     - A core-side monitor of each link clock declares the link unlocked after
       32 core cycles without a toggle, and counts it.
     - ``+test=links``, one link clock stopped in mid-traffic. The other links'
       records keep flowing in order and the clock-loss counter moves.
   * - R5
     - A link relocks after a burst of header errors with a backlog older than
       what the tree has already sent, so the output steps back in time.
       Re-enabling a link does the same.
     - serious
     - A returning link stays absent until a hit or marker arrives whose key is
       after the tree's high mark. Earlier ones are dropped and counted as
       late. Unlock and disable clear the link's bound.
     - ``+test=links``, a header error burst on one link and a re-enable of
       another during traffic. Output order, late counts and events match the
       model.
   * - R6
     - A run that opens at the first orbit marker after the arm starts each
       link at a different orbit, because the front-ends' latencies differ.
     - minor
     - Each link drops and counts hits and markers whose orbit is before
       ``START_ORBIT`` until the first one at or after it. Run arm clears the
       order-check predecessors.
     - ``+test=merge``, links with different latencies. The first output orbit is
       the start orbit on every link.
   * - R7
     - With fewer than 1024 buckets, two neighbours on either side of an orbit
       boundary are a few fine bins apart, but their time numbers differ by
       more than any coincidence time, so they never merge.
     - minor
     - Each entry's deadline is computed at insertion and carried into the next
       orbit at ``HARMONIC``.
     - ``+test=window``, neighbour pairs across the orbit boundary at a harmonic
       number below 1024.
   * - R8
     - Orbit words take output frames, so 50 M events per second cannot be
       sustained as first stated. With write priority, a draining window
       starves the output FIFO's reads and the port idles while events wait.
     - minor
     - The port's figure counts frames, and the event capacity is stated as 50
       M per second less one frame per orbit. Reads have priority at the output
       FIFO.
     - ``+test=workload`` (``output_mevents_per_s``), which also checks that the
       port sends the frames that one input released back to back, with 30%
       of the hits outside their bunch window. Idles between frames released
       by different inputs are judged by C2.
   * - R9
     - A forwarded clock tapped at the tree root in the south-west corner
       reaches the east pads about 1.3 ns late, and a falling data bit at the
       fast corner loses 0.5 ns to the pads, so output hold fails at fast by
       about 0.5 ns.
     - serious
     - ``out_clk`` is made at the output flops' leaf, inverted and delayed, and
       the window is derived from the pads' rise and fall delays at both
       corners, the ``clk`` pad's duty-cycle distortion included (Bivalve-ROC
       specification, section Output window).
     - Sign-off timing in mode ``func``, output setup and hold on every
       ``out_`` port at slow and fast, and port skew at the output flops
       (run record s4_signoff).
   * - R10
     - The 30 mA output pad allows 2.6 pF on its pad pin at slow, and the board
       loads 8 pF, so every output fails the capacitance check.
     - serious
     - The outside pad pins are listed as macro pins with their reason and held
       to the pad tables' range. The 8 pF load stays in the constraints.
     - Sign-off electrical check at every corner with the listed pins (run
       record s4_signoff).
   * - R11
     - The SRAMs' hold requirement on data and address at the slow corner
       exceeds a register's clock-to-output, leaving about -0.8 ns of hold
       slack.
     - minor
     - Hold is repaired at both corners, with room for about two delay cells
       per SRAM input beside the pins.
     - Sign-off hold at slow and fast in both modes, and the hold-buffer
       share against the 8% limit in the stage reports of ``make signoff``
       (run record s4_signoff).
   * - R12
     - The core centre lies inside BUF5, and no vertical wire crosses the stack
       of BUF2 to BUF5, so the clock root cannot stand at the centre.
     - minor
     - The trunk runs from the south-west pad along channel B to a root in the
       east column (Bivalve-ROC specification, section Clock tree).
     - The flow's clock report on the routed layout, insertion from the pad
       and skew over every core flop and SRAM clock pin at each corner (run
       records c1_clock_root and s4_signoff).
   * - R13
     - A payload nibble that carries slow orbit bits stays constant for many
       orbits and can pass 8 header checks in a row, so a hunt that steps one
       position per bad header locks on it in about one hunt in ten.
     - serious
     - All 13 positions are checked in parallel, and the deframer locks only
       when exactly one position shows 8 good headers in a row. Codes 0x0 and
       0xF are not headers, and each lock restarts the order check.
     - ``+test=deframer``, a hunt started at each of the 13 positions with the orbit
       bits set to each header code, and an idle-only stream. The lock rule
       was changed again by C1.
   * - R14
     - If a merged entry took the larger pixel's time, it could be released
       after an entry of another link with a later time, and the output order
       would break.
     - serious
     - An entry keeps its first hit's time for comparing, releasing and output.
     - ``+test=window``, the three-hit case of two links as a directed test.
   * - R15
     - A held marker kept beside markers in the SRAM is forwarded twice, shown
       again after a later record has left, or shown while reads are in flight,
       so that a record leaves after a later record of another link.
     - serious
     - Markers never enter the SRAM. The bound is shown only when the SRAM, the
       reads in flight and the head FIFO are all empty, and every record renews
       it.
     - ``+test=merge``, the trace as a directed test, and the testbench's check
       that output times never decrease.
   * - R16
     - The read loop of a link buffer takes four cycles, so a head FIFO of two
       records lets one link deliver only every other cycle.
     - minor
     - The head storage holds at least four records, counting reads in flight.
       The design uses six.
     - ``+test=workload`` (``merge_rate_pct``), and ``+test=merge``, one link
       holding the whole backlog.
   * - R17
     - A read is answered in the core after its load, too late to cross back
       into the ring domain before the shift that follows.
     - minor
     - At each load the shift register takes the result of the previous read,
       so a read's data comes back one transaction later, with at least 44 ring
       cycles between loads.
     - ``+test=ring``, back-to-back ring frames with one-cycle loads, reads
       mixed with writes and table writes during traffic.
   * - R18
     - The first sketch placed BUF2 west of BUF3, while link 2 enters on the
       north-east and link 3 on the west, so their core-side paths crossed in
       channel A.
     - minor
     - BUF3 stands at the west end of the second row and BUF2 at its east end.
     - The floorplan check (``make check-floorplan``, pad sides and SRAM
       places) and the routed picture of run s4_signoff.
   * - S1
     - A start filter that compares every record with ``START_ORBIT`` for the
       whole run drops all records once the run is 256 orbits past the start,
       because the compare modulo 512 turns over.
     - serious
     - Each link's filter opens at its first hit or marker at or after
       ``START_ORBIT`` and stays open until the next arm.
     - ``+test=merge``, a run that lasts more than 256 orbits past
       ``START_ORBIT``.
   * - S2
     - A returning link compared with the last time the tree sent meets a stale
       time after every link has gone, for example in a run started more than
       256 orbits later, and its first records are wrongly dropped as late or
       wrongly admitted.
     - serious
     - The high mark has a valid bit, cleared by run arm and whenever no link
       is present and the tree is empty, and root markers renew it.
     - ``+test=window``, a new run more than 256 orbits after every link was
       disabled, and a link that returns after all others have gone.
   * - S3
     - A returning link compared only with the tree's output misses records of
       other links that a level-1 node has already taken but the root has not
       yet sent, so its first record can leave after a later one. The tree can
       also take such a record in the very cycle of the check.
     - serious
     - The high mark follows the level-1 nodes' takes and the root's markers. A
       joining link claims presence first, which stops the tree, and the join
       is confirmed once every earlier take shows in the high mark.
     - ``+test=links``, a link that returns while other links' records are inside
       the tree, with the join check in the same cycle as a take.
   * - S4
     - A link that unlocks while records remain in its SRAM or head FIFO goes
       absent at once, and those records are stranded, then lost or merged out
       of order.
     - serious
     - An unlocked link stays present until its SRAM, reads in flight and head
       FIFO are empty, and then goes absent and clears its bound.
     - ``+test=links``, a lock loss with records still in the buffer.
   * - S5
     - When positions are judged as they reach 8 good headers, a payload
       position that imitates a header and is checked one slot earlier than the
       true header position reaches 8 first. At that moment exactly one
       position shows 8, and the deframer locks on the payload.
     - serious
     - The deframer decides only at the end of a round, so every position is
       judged over the same rounds. The unit bench then showed two more ways
       to lock on the imitating group (a burst of five bad headers, and a
       stream that stops), so a position must also be the only one at 4 or
       more, and must win two round ends in a row. C1 replaced the counts.
     - ``+test=deframer``, a hunt started at each position with a payload nibble
       that imitates a header, and the link receiver bench's R13 cases, which
       now check the exact lock round of the rule in C1.
   * - C1
     - One bad header at the true position within the last rounds, while a
       payload group imitates a header, leaves the true position's count of
       good headers in a row below 4 and the imitating group the only one at
       8, so the deframer can lock on the payload.
     - serious
     - Each position keeps its last 8 header checks. A position wins a round
       end when all 8 are good and no other position has 6 or more, and the
       lock needs two wins in a row. Three or more bad headers in 8 rounds at
       the true position can still let an imitating group win, which the
       specification states.
     - The link receiver bench's 120 cases "header error in frame N of an
       imitating payload group" (one bad header in each round of the decision
       while each of the 12 payload positions imitates a header), and
       ``+test=deframer`` of the chip bench with the same pattern on link 0.
   * - C2
     - The port idled between frames that different inputs released, and no
       bound on such idles was stated, so a bench could not judge them.
     - minor
     - The Bivalve-ROC interface states the exact start of each event's frame
       from its output FIFO write (the write cycle plus 7, or 2 cycles after
       the previous event's frame began). No RTL change.
     - ``make probe``, which runs ``+test=workload`` and ``+test=window`` with a
       check that the port never idles once an event has waited 7 cycles in
       the output FIFO, and ``+test=window``'s case of six events released by
       four inputs with two orbit words, whose eight frames must leave back to
       back.
   * - C3
     - Two mutants (an SRAM read enable held high while the wrapper writes)
       change no output, so no bench that watches the pins can see them.
     - minor
     - The specification states that exactly one of ``A_WEN`` and ``A_REN`` is
       high while ``A_MEN`` is high, at every SRAM.
     - ``make probe``, which checks that rule at all eight SRAMs and was seen to
       fail on copies with ``A_REN`` tied high. The sign-off's mutant check runs
       only the chip bench, which may not look inside the design, so these two
       mutants still survive there.
   * - C4
     - The clock report gave skew on arrivals without derates only, while the
       targets are stated at slow with OCV.
     - minor
     - The report adds the skew with the 5% derates, with pessimism removed at
       each pair's last common pin, per group and over every sink, and holds
       it to 0.6 ns at each corner.
     - The clock report of the final stage in ``make signoff`` (run records
       c3_closure and s6_signoff).
   * - C5
     - The reset and ``scan_en`` nets were buffered as chains up to 42 levels
       deep (core reset, recovery met by 0.40 ns in the first full pass).
     - minor
     - Both are built as trees on the final global placement, eight sinks a
       buffer in groups of bounded span (Bivalve-ROC specification, section
       Resets).
     - Sign-off recovery and removal slack in both modes, and the tree figures
       in run record c3_closure.
   * - C6
     - The lane inputs had the thinnest func setup margin (0.04 ns in the
       flow's extraction) because hold delay that mode ``shift`` asked for sat
       on the lane paths, and the capture flops sat up to 1 mm from their pads
       at the leaves of deep link trees.
     - serious
     - The lane D paths are cut in mode ``shift``, where they are not sampled.
       The capture flops and clock muxes stand by their pads, the flops are
       clocked from a branch of their own at the mux, within 0.3 ns of their
       domain's mean, and each chain enters through its own buffer.
     - Sign-off setup and hold of the link inputs and port skew at every
       corner (run s6_signoff), and the lane margins per link in both
       extractions in run records c3_closure and s6_signoff.
   * - E1
     - The copied cones join their inputs at the registers' outputs, so the
       threshold and release mark buses and the read multiplexer's inputs
       would run several millimetres without a repeater once the old cones'
       buffers are swept, and the plan had no repair step to fix slew,
       capacitance and setup.
     - serious
     - Each new input joins the nearest net of its source's buffer tree, so
       old repeaters that now drive new cells stay. A repair step on the new
       and changed nets alone (the rest is held with ``set_dont_touch``) then
       fixes design rules, setup and hold, and its cells count against the
       ECO's goals.
     - The ECO stage's report (``make eco1``), and sign-off slew,
       capacitance, fanout, setup and hold on the ECO layout (run record
       eco1_busy_hysteresis).
   * - E2
     - Eleven new flops cannot keep six chains within one flop if they all go
       into the chain nearest the settings: every chain must grow by one or
       two, and chains whose bands lie far away get long scan wires.
     - moderate
     - Each chain takes its share before the core flop of its own that lies
       nearest the new flops, and the repair step buffers the scan wires. The
       chains are not reordered, which would route far more of release 1.0's
       nets again.
     - The scan shift simulation through every chain of the ECO netlist,
       whose trace fails on lengths that differ by more than one flop.
   * - E3
     - The documents said "buffer" in one place and "SRAM" in another, gave
       no floor at 0 for the release mark in the port table, and did not say
       in which cycle a hit enters or leaves the fill, so the two-cycle
       latency could not be verified from the ports.
     - moderate
     - The specification defines the fill (hits taken for the SRAM and not
       yet chosen to read, head FIFO not counted) and the cycles in which it
       changes. The interface says SRAM fill in every row and gives the floor
       at 0.
     - ``+test=hysteresis``, cases [H2] and [H4] to [H9] (fills at, above
       and below both marks). The fill's own cycle cannot be seen at the
       ports, so the bench checks busy after the fill settles; the two-cycle
       bound is checked for register writes only ([H10] to [H13]).
   * - E4
     - New cells can only go where fill cells stand, so the fill is removed
       and inserted again, and the placement comparison with release 1.0
       would fail on it.
     - moderate
     - The ECO's ``[frozen]`` table lists the fill cells as an exception,
       with that reason.
     - The sign-off's frozen check on the ECO configuration.
   * - E5
     - The wording "does not end busy until the fill reaches the new release
       mark" suggested that raising the threshold keeps a busy link busy,
       while a fill of 800 with a hysteresis of 64 leaves busy when the
       threshold goes from 768 to 1000.
     - minor
     - The specification states that a busy link stays busy only while its
       fill is above the new release mark, with both outcomes as examples.
     - ``+test=hysteresis``, case [H11] (threshold writes while busy and
       while not busy).
   * - E6
     - The plan's cone sizes (350, 815 and 16 gates) did not add up to its
       union of 1,160.
     - minor
     - The plan gives the counts that the ECO's change list reports, with
       the gates shared between cones counted once.
     - The change list's summary in the ECO stage's log.
   * - E7
     - A mutant that turns the release mark's "hysteresis below threshold"
       into "not above" cannot be killed: at equal values both give 0.
     - minor
     - Such a mutant is listed as equivalent, with the reason, rather than
       counted as killed.
     - The run record eco1_busy_hysteresis and the ECO's sign-off
       configuration, whose twelve faults are the other mutants of the new
       lines.
   * - E8
     - Joining the new flops' reset and scan enable by register name would
       put them on the roots of trees of thousands of sinks, and the plan did
       not say where the new clock gate's test enable comes from.
     - minor
     - Every clock, reset and scan enable pin of a new cell joins the net of
       a kept cell that shares its source, which in the layout is a tree leaf
       near it: the ``BUSY_THRESHOLD`` flops and clock gate, and the scan
       enable of the nearest scan flop.
     - The ECO stage's log, sign-off recovery, removal and fanout on the ECO
       layout, and the scan shift simulation.
   * - E9
     - Nothing showed that a hysteresis of 0 gives exactly release 1.0's
       behaviour. A patched RTL that compared with "not below" would keep
       a link busy at a fill equal to the threshold, and equivalence with the
       patched RTL would not see it.
     - minor
     - With a hysteresis of 0 the release mark must equal the threshold for
       every threshold, which makes each link's limit the threshold in both
       states. A unit test checks that for all 2,048 thresholds, and every
       existing chip test passes on the patched RTL.
     - The unit bench ``busy_limit_tb``, case [H2] of ``+test=hysteresis``,
       and the chip testbench's existing tests on the patched RTL.
   * - E10
     - The specification describes release 1.1 but still gave release 1.0's
       cell count and flop count.
     - minor
     - The specification gives both releases' figures and lists the ECO.
     - The run record eco1_busy_hysteresis.
   * - P1
     - The plan's baseline contradicted itself. The clock tree section
       said that gates already sat on FIFO words, while the power plan
       counted the link FIFO words and the queue entries as new savings.
       Under either reading the estimate missed the 12.9 mW.
     - serious
     - The clock tree section lists release 1.1's gates from its netlist
       (window entries, settings, counters, ring command and result).
       The instance table shows the link FIFO words and queue entries
       ungated, at 3.8 uW a register. Each saving is priced from the
       measured instance power.
     - The synthesis register report (7,300 registers behind a gate
       against 2,653 in release 1.1), and the sign-off's power figure
       against its goal of 68.0 mW.
   * - P2
     - The saving estimate mixed two clock tree figures, priced the ring
       frame at 100 MHz and did not derive the leaf buffers' share, so
       its margin could not be reproduced.
     - moderate
     - The plan quotes the sign-off's groups, prices the ring at 10 MHz,
       derives the leaf buffers' share and names the reserve of about 3
       mW. The layout's sign-off figure decides.
     - The sign-off's power figure and its groups in the power record.
   * - P3
     - The head record's enable, written as "head free and a record
       taken or arriving", could be read as the tree's take of the head,
       which would load the head twice and lose the next record.
     - moderate
     - The enable is the link enabled, no late confirmation, the head
       free, and a record taken from the queue or arriving, as the RTL's
       head register loads it.
     - ``equiv-gating`` (the gated netlist proved equal to the ungated
       RTL register by register) and the chip bench's merge and links
       runs.
   * - P4
     - The list of clears left out the predecessor's clear on a lock
       entry and the bound's clear when a drained link leaves.
     - minor
     - Those clears reset the valid flags, which stay ungated. The gated
       data registers hold while the flag is low.
     - ``equiv-gating``.
   * - P5
     - The insertion estimate had no stage for the gates at the far end
       of the longest path (link 0's receiver and buffer).
     - moderate
     - The plan quotes release 1.1's routed insertion and measures the
       gated layout's at the slow corner against 3.5 ns, with the root's
       move west as the fallback.
     - The clock report of the release 2.0 layout (insertion per unit,
       gated and free).
   * - P6
     - Gates on the link FIFO words add a stage to half of each link
       domain's registers, which moves the mean arrival that the lane
       capture flops must stay near while their insertion stays short
       enough for hold at the link inputs.
     - moderate
     - The link trees are judged after the tree by the sign-off's port
       check and the link input hold at both corners. The words stay
       ungated if those cannot both be met.
     - The sign-off's clocks and slack checks on the release 2.0 layout.
   * - P7
     - The plan did not say when the spare cells come in. Too early,
       synthesis or repair removes them, or the scan chains take the
       spare flops, whose clock is tied low. The tied flops would also
       fail the placed checks as unclocked registers.
     - moderate
     - Spares come in after the final global placement, once the chains
       are stitched, with every input, the clock included, tied low by
       tie cells of at most eight loads. The placed checks count such
       flops apart and fail on any other unclocked register (case
       ``spare_clock_open.tcl``).
     - The placed checks and their case, the scan shift simulation, and
       the sign-off's structure, constrained and equiv checks on the
       layout.
   * - P8
     - "No SRAM is selected in a cycle whose read data nothing uses" is
       false when a link is disabled with a read in flight.
     - minor
     - The plan states that exception. No SRAM selection changes.
     - ``make probe``, which checks every SRAM's controls (the workload
       used every read).
   * - P9
     - Not every enable path is short: the head and queue entry enables
       depend on the merge tree's take of the head in the same cycle,
       and the window's output on its forced release.
     - minor
     - The plan names them, and the stage reports and the sign-off's
       setup check judge them at the slow corner.
     - The sign-off's slack check at the slow corner.
   * - P10
     - Several choices were left to the RTL author: which merge
       registers to gate, the bunch window's gates, and whether enable
       multiplexers stay.
     - minor
     - The specification lists the gates of the RTL with their enables
       and open shares, and the registers left ungated with the reason.
     - The synthesis register report (no enable multiplexer behind a
       gate) and ``equiv-gating``.
   * - H1
     - The plan's read select, a net that is high exactly when a ``STATUS``
       read executes, does not exist in release 2.0's layout. Only the
       address decode of 0x408 and the register-read strobe exist. A mux on
       the address decode alone would load ``busy_seen`` in place of the
       table's read data when a table read completes while the command
       address is 0x408.
     - major
     - The stage searches the layout for one net, or else a pair of nets,
       whose AND is the select that the patched netlist needs. It found no
       single net and builds the select on a spare NAND2 and the group's
       strong inverter from the decode and the read strobe, which drive
       the six muxes.
     - The stage's simulation of every register against the patched
       netlist, the sign-off's equiv check and ``make eco2-equiv`` on the
       ECO layout.
   * - H2
     - The busy flops of links 0, 1 and 4 and the one copy of link 0's
       already drive eight loads, the library's fanout limit, so a spare
       inverter on them breaks it.
     - moderate
     - The stage takes each input in either polarity, from any copy with a
       free load, and maps the next state again on what it found. It takes
       every link's busy from an existing inverter and ``run_arm`` from an
       inverted copy, so each bit needs two NAND2 gates, and it fails on
       any net over eight loads.
     - The stage's fanout check and the sign-off's electrical check on the
       ECO layout.
   * - H3
     - The scan check counts a spare flop apart only while its clock and
       data are tied low, so the six flops in use would fail it as flops on
       no chain, and the shift simulation would not run.
     - moderate
     - The check takes a list of flops that stay off the chains, written by
       the stage, and fails unless each has its scan enable and scan input
       tied low. The specification and the integration notes name the six
       flops and the cost to the scan test.
     - ``make eco2-scan-shift`` and the case ``scan_off_chain_untied`` of
       ``make checks-cases``.
   * - H4
     - The documents said that a disabled link is never busy, but a
       ``CONTROL`` write that both disables a busy link and arms the run
       leaves the link busy in the run-arm cycle, so its bit ends set.
     - moderate
     - The interface gives that outcome in its table of run arm and busy.
     - ``+test=busy_seen``.
   * - H5
     - "Where that write meets a cycle in which link k is busy" can mean the
       execution cycle or the run-arm cycle, and the outcomes differ for a
       link busy in the first only.
     - minor
     - The interface states that the run-arm cycle clears the bits and
       gives the outcome for a link busy in the execution cycle only.
     - ``+test=busy_seen`` and ``config_tb``.
   * - H6
     - No diode can be added, and the new wires run up to 900 um to spare
       gate inputs, which the antenna rule may not allow.
     - moderate
     - The routing session checks antennas on the new wires, and the stage
       fails on a violation. Metal4 is open to the new nets, so long runs
       can rise above the lower layers.
     - The routing session's antenna check, the sign-off's antenna check
       and ``make antenna-strict`` on the ECO's GDS.
   * - H7
     - The plan gave no number for the nets routed again, no name map of
       the spare flops to ``busy_seen``, and the clock report would list
       each spare flop as a group of its own.
     - minor
     - The ECO's configuration bounds the nets routed again at 100, the
       stage writes the spare flops in use, and the clock report groups
       them as spare flops in use.
     - The sign-off's goals and frozen checks, and the ECO's clock report.
