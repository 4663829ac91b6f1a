Bled-IPT design review
======================

The plan was reviewed twice before design work, by reading it against the Bled-IPT partition
hand-off sheet and working concrete cases through it. Findings R1 to R10 came from the first
review and cases S1 to S5 from the second. Each case below held for the plan as it then stood.
Case T1 came later from the placed timing of the top, cases T2 to T6 from the top's first
routed layout and its sign-off, cases T7 to T10 from the sign-off of top run 11 and the bank's
last open run, case T11 from the first round of the top's post-route ECO, case T12 from the
sign-off after its third round, and cases T13 to T19 from the work on a flow that builds the
signed-off layout in one pass. Their changes were checked by the testbench, the throughput model
and the runs named, and have not had a separate review by reviewers who had no part in them.
The fixes are in the implementation plan and in *Bled-IPT interface*. The Status column names the
run that decides each case until its result is recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 18 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With the south bank row at R0 and the north row mirrored, all bank pins on the south edge
       faced the die edge. About 3,000 bank pins could then be reached only over the banks on M6
       and M7.
     - high
     - The south row is mirrored (MX) and the north row at R0, so all bank pins face the band.
     - Floorplan check in CI (macro orientation, pin edge facing the band), layout picture.
     - floorplan check
   * - R2
     - A reorder-buffer or move-log valid bit behind a clock gate whose enable is low during
       reset never sees the synchronous reset. If it powers up at 1, a port answers a request
       that was not made or hangs with a full buffer.
     - high
     - The clock-gate wrapper ORs its domain's synchronized reset into the enable.
     - Four-state reset simulation, gate-level runs from random and all-ones starts.
     - four-state reset simulation, ``signoff`` gatesim
   * - R3
     - A double-bit error was copied uncorrected into the engine's row copy and rewritten with
       fresh check bits when an insert wrote that row. A later lookup then hit with a wrong frame,
       or the slot was taken as free and overwritten.
     - high
     - A per-slot uncorrectable flag. Such a slot is neither free nor a victim and is written back
       with check bits 0 and 1 inverted. Status bit 13 and the error counter report it.
     - Bench run injecting a double-bit error, inserting into that row and looking the key up
       again.
     - ``+test=ecc``
   * - R4
     - Commands ignored the move log. A key left homeless after 32 moves could not be deleted
       while lookups kept returning its frame, and a reinsert stored a second copy with another
       frame.
     - high
     - The engine's reads pass the log compare. A delete frees a homeless entry of its key, and
       an insert of a key in the log updates the payload there and reports UPDATED.
     - Bench run that forces a homeless entry, deletes it, reinserts it and looks it up on both
       ports. Murphi models (a key is never in two places).
     - ``+test=displacement``, Murphi models
   * - R5
     - Each row write closed its bank for about six cycles, and a lookup to it blocked its port's
       in-order buffer. With 14 entries and the two spare latency cycles spent, about four moves
       per insert used up the whole loss budget of 0.2 lookups a cycle.
     - medium
     - The drain stays. The engine raises hold with each step's read so the drain overlaps it,
       the drain adds no pipeline cycle, the workload is stated exactly, and the throughput model
       counts holds and in-order retirement before the scheduler and engine are written.
     - Throughput model at 14 and 24 entries, ``lookups_per_cycle`` of the workload run, the
       workload at 14 and 24 entries.
     - throughput model, ``+test=workload``
   * - R6
     - Matrices could change while disabled, but only a core reset cleared the table. Entries
       stayed in buckets that the new hash no longer chose, so lookups missed and deletes
       failed.
     - medium
     - ``CTRL.clear`` starts the same clear. An accepted matrix write sets "clear needed", and
       enable is refused until a clear has run.
     - Bench run that fills, changes the matrices, clears, refills and looks up, and one that
       enables without the clear.
     - ``+test=hash``
   * - R7
     - A 20 um band has 416 M4 and 312 M6 tracks, while about 570 crossbar wires cross each half
       of it before the band's own cells route.
     - medium
     - The buses may use M6 over the band-side strip of each bank row, and the band height is
       set from the congestion map.
     - Top global-route overflow and congestion picture in the run records.
     - Run ``bled_ipt_grt_1``: no overflow with the band at 21% (56.16 um), after 5 overflows
       at 25%, and ``runs/bled_ipt_congestion.png``
   * - R8
     - The three-macro stack fixes the bank at 130 um high and the die at 280 by 420 um. Banks
       of 86 um then filled the width whatever their cells, about 36% for 2,300 um2 of cells
       instead of 52%.
     - medium
     - Banks are sized at 52% from the synthesized area, and the end columns take the rest.
     - Utilization at floorplan in the CI floorplan check.
     - floorplan check
   * - R9
     - Six macros draw about 1.6 W/mm2 over a bank. With each bump modelled as one source point,
       the drop in the top came out above the 2% share planned for it, while a bank's own drop
       is only a few tenths of a percent.
     - medium
     - Bumps are modelled as points spread under each pad, and the 3% is split as 0.5% in a
       bank and 2.5% in the top, in both locked limits.
     - ``signoff`` ir at each level.
     - ``signoff`` ir
   * - R10
     - With an SDFHx1 clock-to-output of 105 to 135 ps at the slow corner, the plan's 850 ps of
       logic per cycle was 60 to 85 ps too high, and the port budgets more so.
     - low
     - Budgets of about 790 ps within a level, 765 ps across the bank boundary, 520 ps at input
       ports and 435 ps at output ports.
     - Placed timing at the slow corner with scan flops, clock gates, derates and uncertainty
       in, and flat timing across the levels.
     - ``signoff`` timing, flat timing
   * - S1
     - A firmware clear emptied only the buckets. A homeless key stayed in the move log and
       lookups still hit with its old frame, and a move under way wrote its victim into a bucket
       already cleared.
     - high
     - The clear stops the ports, waits until the banks have answered all lookups and returned
       all statuses, then empties buckets, log entries and snapshots together.
       Commands waiting at the port are taken after it.
     - Bench run clearing with a homeless entry and inserts running. Murphi models (clear with a
       homeless entry).
     - ``+test=hash``, Murphi models
   * - S2
     - The asynchronous assertion of a reset reached data pins and gate enables at different
       times. During a register write the request flop could survive while held address or data
       flops cleared, and the core wrote a wrong value or register.
     - high
     - Each synchronizer output passes two plain flops in its domain before any data pin or gate
       enable, so assertion is synchronous too. The minimum reset lengths include these edges.
     - Bench run with each reset in each cycle of a register transfer, four-state reset
       simulation.
     - ``+test=resets``
   * - S3
     - Firmware read a homeless entry in several accesses and then released it by number. If a
       delete freed the entry and another victim took it, the release removed a live entry. If
       an insert had replaced the payload, the release discarded it.
     - high
     - A snapshot for readout. The release frees the entry only if it is still homeless with the
       snapshot's key and payload and no command for that key is being decided, and is refused
       otherwise.
     - Bench run with releases after a payload change, after a delete and reuse of the entry, and
       without a snapshot.
     - ``+test=displacement``
   * - S4
     - A lookup's answer with frame F waited in the reorder buffer behind a stalled response
       port while a delete of the key returned its status. Firmware gave F to a new owner, and
       the late response then pointed at the new owner's memory.
     - medium
     - Specified instead of changed. Lookups taken before the status left may return the old
       mapping, and the user takes their responses before reusing the frame. Ordering all
       buffered answers before a status would tie the update port to both lookup ports.
     - Bench run deleting a key while a stalled port holds answers for it.
     - ``+test=backpressure``
   * - S5
     - Both slots of a bucket share word 1, so one row fault can make both uncorrectable. A
       displaced entry whose alternate bucket is that row had neither a free slot nor a victim,
       and the engine waited forever with hold high, blocking both lookup ports.
     - high
     - The chain ends at once. The entry in hand stays homeless in the log, and the result is
       FAIL_NO_VICTIM with the moves made so far.
     - Bench run with both slots uncorrectable, at the first step and after two moves. Murphi
       pipeline model (each command completes, with slots turning uncorrectable).
     - ``+test=displacement``, Murphi models
   * - T1
     - The issue grant and a 16-way entry select sat ahead of the wires to the banks, and the
       bank hold fed the pick directly. Placed slow-corner WNS was -409 ps at the top.
     - high
     - Pick on a registered hold, issue register with a live-hold cancel, wires-only crossbar
       cycle. Latency 11 cycles, one spare.
     - Latency run (``lookup_latency`` 11), workload run (``lookups_per_cycle``), top placement
       timing.
     - ``+test=latency``, ``+test=workload``, top placement
   * - T2
     - The reorder buffers' AO32 read multiplexers and the hash gates were packed at 19.6 signal
       pins per square micron in three 20 um spots of the band, and detailed routing left 2,589
       violations there while the band's ends stood empty.
     - high
     - Two sites of padding a side in global placement and a 5% overflow target. The densest
       10 um bin is then at 10.5 pins per square micron.
     - Pin density map after placement, detailed routing of the top.
     - ``runs/bled_ipt_pin_density.png``, top routing run
   * - T3
     - The stock tree put the clock gates on a shallow tree and the ungated registers on an
       eight-level one, balanced with delay buffers, so the two drifted apart across corners.
       91 register clock pins missed the 60 ps slew limit at TT and 27 port registers the 50 ps
       port skew.
     - medium
     - Trunk, band taps and a buffer behind each clock gate are placed before the tree builder,
       so gated and ungated branches have one shape. Slow leaves are split after the tree.
     - Clock report at each corner, sign-off ``clocks``.
     - top clock report and sign-off run
   * - T4
     - The south-edge VSS rail had no via, and VDD dropped 8.17% at bank 2, 25 mV of it in the
       M9 and M8 mesh and 25 mV along the banks' 0.12 um M5 pin straps.
     - high
     - A mesh of 1.92 um straps at 5.85 um pitch aligned to the bank rows' middles, taller via
       stacks on the bank pins, bumps tied to the banks, vias copied to the south rail. The
       drop is judged with the specification's 3 mW per SRAM.
     - Sign-off ``grid`` and ``ir`` on the rebuilt grid, drop maps.
     - sign-off ``grid`` and ``ir``
   * - T5
     - From a power-up state with the management side's request level high, the core left its
       reset first and performed a register write from the random held data (bank 7's matrix
       copy changed, lookups then missed).
     - high
     - The request level toward the core is held low while ``mgmt_rst_n`` is low.
     - Directed run with both resets at their minimum length from a random start, gate-level
       runs from random starts.
     - ``+test=power_up``, ``signoff`` gatesim
   * - T6
     - The bank's timing view checks ``scan_in`` against ``clk`` in ``func``, so a scan input
       over a long net into a bank failed setup by 116 ps at the top.
     - medium
     - ``func`` cuts paths through the banks' ``scan_in`` pins on a structural proof that they
       reach only SI pins behind ``scan_en``, and ``shift`` times them.
     - ``make -C flow bank-scan-isolation`` and its broken copy, sign-off ``slack`` in both
       modes.
     - scan isolation proof, sign-off ``slack``
   * - T7
     - In ``func`` the scan cells' SI arcs and the banks' views time ``scan_in`` and
       ``scan_out`` at 1 GHz, so the chains' first and last flops counted as port registers: the
       first flop of a top chain stood 85.5 ps from the register mean at SS (limit 50 ps), and
       the scan outputs missed output setup by 77 ps.
     - medium
     - ``func`` cuts paths from the ``scan_in`` ports, on a structural proof at the top and in
       the bank that they reach only SI pins behind ``scan_en``, and to the ``scan_out`` ports,
       which the interface leaves undefined in function. ``shift`` times both at 10 ns.
     - ``make -C flow top-scan-isolation`` and ``top-scan-isolation-broken``, sign-off ``slack``
       and ``clocks`` in both modes.
     - Proof passes and its broken copy fails; output setup and port skew pass in
       ``bled_ipt_signoff_4``, and ``crossings`` with the scan inputs' entry (``bled_ipt_cross_3``)
   * - T8
     - On routed parasitics the tap tree clocked the pass-through stages 19 to 80 ps before the
       register mean, lookup port 1's key registers 64 to 73 ps after it and lookup port 0's key
       and output port 0's data registers 46 to 60 ps before it: 841 of 1,632 port registers
       were outside 50 ps at SS. Ten lone registers 84 um and more from their leaf buffer had
       up to 85 ps of clock slew at TT against 60.
     - medium
     - A clock stage in the top's post-route ECO: port registers' leaf buffers and clock gates
       get delay buffers, or are fed one level higher, until their registers lie within 30 ps
       of the mean on extracted arrivals plus estimated changes; slow leaves are split or hand
       a lone far register to a copy of their buffer; the bank branch follows the bank view's
       insertion delay.
     - The ECO's clock report after fresh extraction, the clock report at each corner, sign-off
       ``clocks``.
     - ``clocks`` passes in ``bled_ipt_signoff_4``: port registers within 34.2 ps at SS, 51.6 ps
       of clock-pin slew at TT
   * - T9
     - The resizer judges a net by its own wire model, and after its repair 43 pins stayed
       over the 320 ps slew limit on extracted parasitics: ``scan_out[32]`` at 0.94 ns on
       276 um along the south edge, output buffers of x2 and x3 driving 40 to 60 um to their
       pins, pass-through repeaters fed across a bank.
     - medium
     - In the post-route ECO each net still over the limit gets a driver of at least x8, and
       runs over 70 um get buffers along their path, moved off the banks to the nearest channel
       or band edge.
     - Sign-off ``electrical``.
     - Fixed: 1 pin at SS after the third ECO round (from 55, then 12), the input of a
       pass-through repeater at 330 ps (``bled_ipt_signoff_6``); the fourth round put a BUFx8 in
       the middle of its feed, and ``electrical`` passes in ``bled_ipt_signoff_8``
   * - T10
     - In the bank, ``clear_start`` came from the top through its port buffer and two OR3 gates
       into the engine's ready flop and missed setup by 11.4 ps at SS; the approved list has no
       SLVT OR3.
     - medium
     - ``clear_start`` is registered at the bank's pin like every other input. The clear and
       the engine's ready see it one cycle later; the top reads the banks' ``clear_busy`` three
       cycles after its pulse.
     - Bank and top benches (post-reset clear, ``+test=power_up``), bank sign-off ``slack``.
     - Bank SIGNOFF PASS (``ipt_bank_signoff_7``); the top's bench passes in
       ``bled_ipt_signoff_4``
   * - T11
     - After the first round of the top's post-route ECO, the level-1 clock buffer of each of
       lookup port 0's reorder entries drove 19 to 33 leaf buffers over up to 170 um, with up to
       255 ps of slew at SS: the registers behind them came up to 140 ps late, which made the
       worst setup path (entry 9 into the scheduler's oldest-entry pick, -51.2 ps) and the hold
       misses on scan hops into the entries (-15.0 ps at FF).
     - medium
     - A second ECO round gives each such net one more level (groups of at most 8 loads, the
       driver raised to the strongest clock buffer), then balances the port branches again
       and repairs in ``func``.
     - The round's fresh extraction, sign-off ``slack`` and ``clocks``, the clock report.
     - Not fixed: after run ``bled_ipt_eco_2`` the latest register at SS moved from 740.6 to
       785.9 ps (register skew 276.4 ps); the entries' registers are spread along the band,
       which only a new placement changes. After the third round (``bled_ipt_eco_3``) hold
       passes at every corner and setup misses by 17.2 ps on four update-port inputs
       (``bled_ipt_signoff_6``); after the fourth (``bled_ipt_eco_4``, case T12) both pass in
       ``bled_ipt_signoff_8``, with the register skew unchanged (275.8 ps at SS)
   * - T12
     - After the third ECO round four ``upd_cmd_data`` inputs missed setup at SS by up to
       17.2 ps into ``u_update.port_key``: about 500 ps of repeaters from their pins on the
       south edge to the update unit, after the port budget's 400 ps, with every cell of the
       path on its fastest flavour. Their capture registers stood 9 to 21 ps before the
       register mean at SS.
     - medium
     - A fourth ECO round clocks the update port's input registers later by one BUFx4 ahead of
       ``u_update.u_port_gate``, within the 50 ps of the mean that the port budgets allow, and
       repairs hold on the paths that this shortens (9 buffers); only the changed nets are
       routed again.
     - Sign-off ``clocks`` (port skew) on a scratch copy before the round, then ``slack``,
       ``clocks`` and flat timing on its result.
     - Fixed: setup passes in ``bled_ipt_signoff_8``; flat timing +0.5 ps at SS, port
       registers within 28.1 ps of the mean (``runs/bled_ipt_eco_4.rst``)
   * - T13
     - The layout of record is not what the committed flow makes. The top was placed, its tree
       built and its global route made on the views of an earlier bank (commit 9d9da36), and a
       clean build places it on the bank of record's views, so that ``make signoff`` from a
       clean checkout builds a different layout, to which the four ECO rounds were never
       applied.
     - high
     - The flow is rebuilt so that one pass closes both levels: the top is placed on the views
       written from the bank's clock tree, whose abstract is the finished bank's, and every stage
       from the clock tree on reads the finished bank's views. Release 1.0 is made only from a
       clean build.
     - ``make signoff`` from a clean clone, its schedule in ``build/schedule.csv``.
     - Fixed: ``make signoff`` of commit 5c23d44 from a clean clone (release 1.0,
       ``runs/release_1_0.rst``) gives SIGNOFF PASS at both levels (``ipt_bank_release_1_0``,
       ``bled_ipt_release_1_0``) with every project check passing, and its layout equals the
       second clean build's byte for byte at every stage; the layout of record is now the one
       the committed flow makes
   * - T14
     - The top's ECO rounds name their edits by instance (round 4's clock delay ahead of
       ``u_update.u_port_gate.u_icg``) and react to one layout each; on a new layout they may do
       nothing useful, or harm.
     - medium
     - One post-route ECO (``route_eco.tcl``) finds its edits by query: slow clock leaves, port
       branches off the mean, pins over the slew limit, setup and hold repair, and routes only
       the nets it changes. A second pass of the same script runs only when the first leaves a
       miss.
     - Run ``bled_ipt_onepass_1`` (858 edits found by query on a new layout).
     - Fixed: on the clean build's layout two passes of the script found their edits by query
       (962 and 230 new or resized cells, 1,396 and 333 nets routed again, no DRT-1231) and
       sign-off read setup +10.5 ps at SS and hold +10.0 ps at FF (``bled_ipt_clean_2``)
   * - T15
     - ``upd_cmd_data`` crossed about 500 ps of repeaters between its pins and
       ``u_update.port_key``, after the port budget's 400 ps, because the placer left the port
       registers far along the band.
     - medium
     - Each lookup and update bus's port registers stand under its pins in the band's bottom
       rows during global placement (``fences.tcl``); the wires from the south input pins over
       the bank row to their port buffers are left untouched by the resizer, whose buffers
       legalization had moved into the channels.
     - Placed slack of the port paths, then the routed path in the run record.
     - Fixed: placed slack +369 ps (``bled_ipt_onepass_1``), where the routed path still
       missed by 81 ps through six resizer buffers on the pin wire; with the wire left untouched
       the routed and extracted path of the release build is one pin wire (119.3 ps) and one
       port buffer, +277.9 ps at SS (``upd_cmd_data[33]`` into ``u_update.port_key[33]``, run
       ``bled_ipt_release_1_0``, ``runs/bled_ipt_release_1_0_port_paths.txt``), with no clock
       edit named by instance
   * - T16
     - A clean ``make signoff`` took about 13.3 hours, longer than the machine can be counted on
       to run without a stop.
     - high
     - The bank's ECO routes only what it changes in one round, the top has one ECO, the top is
       placed while the bank routes, the bank's sign-off runs beside the top's clock tree, and
       the top's routing and ECO run alone on 14 threads; at most 15 threads run at once.
     - The stage times of a clean ``make signoff`` (``build/schedule.csv``).
     - Fixed: the second clean build (commit 5f6eb3b) ran in 4 hours 3 minutes with at most 15
       threads at once; the bank on 14 threads took 62 min and the top's two ECO passes 66 min
       (``runs/clean_build_2.rst``); the release build (commit 5c23d44) in 3 hours 56 minutes
       with every stage repeating exactly (``runs/release_1_0.rst``)
   * - T17
     - The one-pass top's output ports and pass-through run missed after routing: output buffers
       at the channel ends reached their pins around the crowded pin wires (up to 530 ps of
       slew at SS, run ``bled_ipt_onepass_1``), and the run across the die missed setup by
       85 ps at SS on global-route parasitics behind three BUFx4 repeaters (run
       ``bled_ipt_onepass_3``).
     - high
     - Output buffers stay in the band near their pins as BUFx12f with their pin wires left to
       the router; the post-route ECO sizes, moves inward or line-buffers a port still over the
       limit; the pass-through repeaters are BUFx12f and stage 2 is clocked 5 to 35 ps late.
     - ``make -C flow/bled_ipt grt-report``, then the routed trial and sign-off.
     - Fixed: no lookup or update output and no scan output over the slew limit after
       routing and one ECO pass, and the run across the die no longer the worst path
       (``bled_ipt_onepass_4``); the south input wires over the limit (up to 414 ps at SS) are
       routed again by the ECO at double spacing and are within the limit after it
       (``bled_ipt_onepass_9``, ``runs/bled_ipt_onepass_7.rst``); in the release build sign-off
       finds no pin over the slew limit at any corner (worst ``pass_repeater_12415/A``, 299.2 ps
       at SS), and the run across the die meets setup, since the top's worst setup path at
       SS (+10.5 ps) is a lookup path (``bled_ipt_release_1_0``)
   * - T18
     - The post-route ECO of the one-pass top moved port register branches by delay buffers ahead
       of leaf buffers and by feeding branches one level higher. Each such edit changes the long
       clock net above the branch, which is routed again: after routing, port registers stood up
       to 115 ps from the mean (sign-off allows 50) and scan hops into the pass-through stage 2
       missed hold by 30.7 ps, where the estimate had put every branch within 40 ps (run
       ``bled_ipt_onepass_4``).
     - high
     - The ECO's branch moves leave the nets above a branch as they are: a late branch sheds a
       delay buffer that the tree stage put above it, or is fed from an earlier clock net within
       30 um; an early leaf gets a delay behind its leaf buffer (``clock_balance.tcl``).
     - The ECO's clock report on its fresh extraction, then sign-off ``clocks``.
     - Fixed for the skew: port registers within 39.8 ps of the mean after routing
       (``bled_ipt_onepass_9``) and 39.7 ps with the margins below (``bled_ipt_onepass_10``),
       sign-off's port register rule passing (``runs/bled_ipt_onepass_7.rst``); open: the repair
       reads resized paths optimistically (+15.1 ps on estimates, -38.3 ps routed, run
       ``bled_ipt_onepass_9``); with 50 ps of setup margin one pass left -12.4 ps at SS and sign-off
       read hold -5.6 ps at FF (``bled_ipt_onepass_10``), and seven lookup-entry registers at up to
       62.3 ps of clock-pin slew at TT; fixed in the clean build of commit 5f6eb3b, whose ECO splits
       every register of a slow clock net that also feeds buffers: sign-off ``clocks`` and
       ``slack`` pass, port registers within 39.7 ps of the mean, clock-pin slew 49.7 ps at TT
       (``bled_ipt_clean_2``)
   * - T19
     - The bench's twin-release case cannot be built at ``ROB_DEPTH`` 24: it holds one bank with
       an insert of a three-move chain (40 cycles) while both ports fill their reorder buffers,
       and its precondition (span - 12 > 8 + ``ROB_DEPTH``) fails, so that the reorder-buffer
       sweep fails at depth 24. The case came after the sweep had last run, and the sweep ran
       again only in the second clean build.
     - medium
     - The case builds an insert chain long enough for the configured depth.
     - ``tests/rob_sweep/run.sh`` at depths 14 and 24.
     - Fixed in the bench (commit 4b6471e): three moves at depth 14, four (46 cycles) at
       depth 24; ``tests/rob_sweep/run.sh`` passes at both depths, and the precondition still
       fails on a bench forced to three moves at depth 24; the sweep passes at both depths in
       the release build's stage ``checks`` (``runs/release_1_0_checks.txt``)
