Three faults of release 1.0, their mends and the layout that carries them
=========================================================================

Release 1.0 (commit 5c23d44) had three faults against the interface specification. Each is
mended in the RTL of commit f853cd1, each has a test in the project's bench that fails on the
release and passes on the mend, and the mended design is laid out again by the committed flow
from an empty build folder (the stages of ``make signoff``; The build of record, below), with
SIGNOFF PASS at both levels. No ECO script or metal patch was written for the mends, so nothing
of the kind stays outside the flow.

A table clear that waited for the status port
---------------------------------------------

With ``upd_sts_ready`` held low, three inserts of one bank and then ``CTRL`` = 3 left STATUS at
0x0000_0003 for good: the clear never started. The dispatcher held one status per bank besides
its output register and sent the head command to its bank only while that bank's status slot
was empty. The first status waited in the output register and the second in bank 7's slot, so the
third command stayed in the queue, and the clear control starts the banks' clear only once the
queue is empty. Ten commands over several banks ended the clear only after some statuses had
been taken.

Mend (``rtl/top/ipt_update_dispatcher.sv``): a bank's status moves from its slot into a
16-entry order ring the cycle after it arrives, and each entry keeps the status of one command
sent to a bank until it leaves in command order. The port takes at most 16 commands whose
statuses have not left, so every command taken finds its entry, reaches its bank and has its
status produced while statuses wait. The clear then waits for the banks alone.

Test (``+test=backpressure``): three clears with ``upd_sts_ready`` low, after three inserts of
bank 7 taken at consecutive edges, ten inserts of bank 2, and twenty inserts over every bank of
which the port must take exactly 16. Each clear must end within 1,000 cycles of ``CTRL`` = 3
with every status still waiting, and the statuses must then leave in command order. On release
1.0:

.. code-block:: text

   BENCH FAIL 1564000: clear with three statuses of bank 7 held: STATUS 00000003 1049 cycles after CTRL = 3, with 3 statuses waiting at upd_sts
   BENCH FAIL 2074000: clear with ten statuses of bank 2 held: 6 of 10 inserts taken with upd_sts_ready low, expected 10
   BENCH FAIL 3904000: clear with statuses of every bank held: 13 of 20 inserts taken with upd_sts_ready low, expected 16

On the mended RTL:

.. code-block:: text

   clear with three statuses of bank 7 held: 3 inserts taken, STATUS 00000001 279 cycles after CTRL = 3, 3 statuses waiting
   clear with ten statuses of bank 2 held: 10 inserts taken, STATUS 00000001 279 cycles after CTRL = 3, 10 statuses waiting
   clear with statuses of every bank held: 16 inserts taken, STATUS 00000001 279 cycles after CTRL = 3, 16 statuses waiting

An injection that revived an uncorrectable slot
-----------------------------------------------

An ``ERR_INJ`` aimed at a slot that a row write keeps as uncorrectable was applied on top of its
syndrome-8'h03 mark. Inverting check bit 0 left syndrome 8'h02, a check-bit column, so the slot
decoded as corrected and held the key's old entry beside its new one. The slot compare merged
matches by OR, so a lookup returned the OR of the two payloads (0x3c_fa1a_2bb7 from
0x2c_a812_29a6 and 0x30_fa08_02b3), and after a delete the other copy still hit.

Mend (``rtl/bank/ipt_row_writer.sv``, ``rtl/bank/ipt_slot_compare.sv``): a slot that the write
keeps as uncorrectable takes no injection, so it keeps syndrome 8'h03 until a table clear, and
the write still clears ``arm``. A real further error in such a slot can still make its syndrome
correctable, which SEC-DED cannot prevent, so the compare takes the first match in the engine's
order (T0 slot 0, T0 slot 1, T1 slot 0, T1 slot 1, then the move log) instead of the OR. A lookup
returns that place's payload whole, an insert updates it and a delete removes it alone, as the
interface now states.

Test (``+test=ecc``): the sequence on one key of bank 2 with ``ERR_INJ`` 0x8000_D958 and
0x8000_0058, a lookup on port 0, a delete and a lookup on port 1, then the bank's counters. On
release 1.0:

.. code-block:: text

   BENCH FAIL 606000: lk0 lookup of ed71e9396778 accepted at cycle 595 returned hit 3cfa1a2bb7, expected one of: hit 30fa0802b3
   BENCH FAIL 624000: update 3 (op 10 key ed71e9396778) status DELETED moves 0 bank 2 uncorr 0 top 00, expected DELETED moves 0 bank 2 uncorr 1 top 00
   BENCH FAIL 638000: lk1 lookup of ed71e9396778 accepted at cycle 627 returned hit 30fa0802b3, expected one of: uncorrectable 0000000000
   BENCH FAIL 984000: after an injection on a flagged slot read of 0x1208 gave 00000002 err 0, expected 00000000 err 0 (mask ffffffff)

The mended RTL passes the whole ``ecc`` run. The first-match rule for a key in two places cannot
be reached from the ports once the injection leaves the slot alone, and the bench has no way
into the SRAM contents, so it is checked only in the reference model's self-test (``make -C
model reference-test``, a key planted in two slots by ``set_slot_code``: 260 of 260 checks pass,
and 5 of 252 fail with the old injection rule).

A register read reloaded across a short core reset
--------------------------------------------------

A read of ``LK0_COUNT`` whose acknowledge had already left the core, cut by a core reset of the
minimum 8 cycles, was taken again by the core as soon as it left reset, because the request
level was still high. The core reloaded its response registers with the value after the reset
about 0.2 ns before the ``mgmt_clk`` edge that captured them, which in silicon can give a word
from both values or a metastable bit.

Mend (``rtl/top/ipt_register_core.sv``): the core takes no register request for 32 ``clk``
cycles after a core reset, about three ``mgmt_clk`` periods, so the management side has taken
the response of an access acknowledged before the reset before the response registers can load
again. An access that the management side has not seen acknowledged is still performed after
the pause. The crossing reason for ``u_registers.read_data`` in ``signoff/bled_ipt.toml`` and the
SDC comment on the ``clk`` to ``mgmt_clk`` paths say so.

Test (``+test=resets``): 241 reads of ``LK0_COUNT`` (5), each cut by a core reset of exactly 8
cycles falling at every 0.125 ns across 30 ns around the core's acknowledge. Each read must be
acknowledged and return 5 or 0, and a 0 must come with a ``reg_ack`` at least three
``mgmt_clk`` edges after ``rst_n`` rose, because a value from after the reset needs an
acknowledge raised after it. The bench may not reach inside the design, so this ports-only
condition stands for a watch on the response registers: in zero-delay simulation an earlier
``reg_ack`` carrying 0 is exactly a reload between acknowledge and capture. On release 1.0:

.. code-block:: text

   BENCH FAIL 46674000: LK0_COUNT read 0 with reg_ack at mgmt_clk edge 2 after rst_n rose (rst_n fell 22.875 ns after reg_req): the read data changed after the acknowledge

and the run stops at its 20-error limit with the same line for every fall from 22.875 to 25.25 ns
after ``reg_req``. On the mended RTL:

.. code-block:: text

   LK0_COUNT read across a core reset falling 15.000 to 45.000 ns after reg_req: 178 reads gave 5, 63 gave 0

Bench on the mended RTL
-----------------------

The failing lines above come from ``signoff run signoff/bled_ipt.toml --only lock,design,bench``
on the release RTL with the new bench (13 of 16 items passed). On the mended RTL with the new
bench the top's bench passes 16 of 16 items and the bank's 14 of 14, with 1.8679 lookups per
cycle on the sustained workload at ``ROB_DEPTH`` 14 (release 1.0: 1.868), lookup latency 11 and
pass-through latency 2. ``.ci/run`` on a clean clone of commit 2df71ff (mends, tests and
specification) with an empty ``HOME`` ended with status 0, coverage and mutants passing at both
levels.

The layout of the mended design
-------------------------------

``make signoff`` of commit f853cd1 ran from a clean clone with an empty build folder from 18:58
on 2026-12-28 (``build/schedule.csv`` of that clone):

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 12 45

   * - Stage
     - Threads
     - Start
     - Wall time
     - Result
   * - ``bank-clock-tree``
     - 6
     - 18:58:09
     - 706 s
     - bank to its clock tree, early views
   * - ``top-place``
     - 1
     - 19:09:55
     - 1,029 s
     - top placed on the early views, on a die of 481.95 x 321.30 um (below)
   * - ``bank``
     - 14
     - 19:09:55
     - 8,741 s
     - bank routed (17 router violations stayed through three iterations and cleared in the
       seventh), its one-round ECO (7 violations cleared in the stubborn-tile iterations),
       views, scan shift and audit, all passing
   * - ``bank-signoff``
     - 6
     - 21:35:36
     - 67 s
     - stopped by hand, replaced by the run of record below with the new bench
   * - ``top-clock-tree``
     - 8
     - 21:35:36
     - 1,986 s
     - top clock tree, repair and global route
   * - ``top-route``
     - 14
     - 22:08:42
     - 25 s
     - stopped with an error in ``edge_straps.tcl``: no supply shape near the die edges

The bank stage took 2 h 26 min against 58 min in the release build: its detailed route ended at
17 violations after its fourth iteration, repeated that count twice in iterations of about 12
minutes that used one core, and reached 0 in the stubborn-tile iteration, and its ECO routing
did the same with 7.

The top's die came out at 481.95 x 321.30 um (154,851 um2), over the specification's 152,000
um2. The floorplan derived the band between the bank rows from the top's cell area at 21%
utilization, and the order ring raised the cell area at floorplan from about 4,170 um2 to 4,425
um2, so the band grew from 56.16 to 59.40 um. On the larger die the last supply strap pair no
longer stands at the east edge, and ``edge_straps.tcl`` stops detailed routing when it finds
none there. Fix (commit 5f0006b): the band is the frozen outline's 56.16 um (``BAND_HEIGHT`` in
``flow/bled_ipt/config.mk``), so the die is 477.09 x 318.06 um again, and the cells fill 20.6%
of the band's area against about 19.4% in the release.

Second attempt on the frozen outline (the top's stages run by hand in the same clone, at the
``Makefile``'s thread counts, on the finished bank): ``top-place`` 738 s from 22:15:01, with the
die at 477.09 x 318.06 um and the cells filling 20.6% of the band; ``top-clock-tree`` 1,762 s,
global route with no overflow on any layer (14.8% of the resources used), setup -22.5 ps at SS
on ``u_bank7/scan_in[1]`` (six endpoints, TNS -26.3 ps) and hold +10.0 ps after its repair, on
global-route parasitics; ``top-route`` started at 22:56:41 and went from 22,837 violations to
176 in four iterations, and was stopped at 23:44 to free the cores for the landing checks. The
second attempt ended there; the build of record below repeats these stages.

The bank's sign-off of record ran after the build from a checkout of commit 58bb3ac, which adds
the new bench and the specification to f853cd1 and changes nothing the layout reads:
``signoff run signoff/ipt_bank.toml --record -j 6`` (run ``ipt_bank_mends``,
``runs/ipt_bank_mends_signoff.txt``) gives SIGNOFF PASS with 28 checks, ``record`` writing the
bank's figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``ipt_bank_release_1_0``)
     - Mended (``ipt_bank_mends``)
   * - Setup at SS / TT / FF
     - +12.6 / +57.3 / +79.4 ps
     - +12.7 / +54.5 / +75.1 ps
   * - Hold at SS / TT / FF
     - +24.2 / +12.9 / +6.2 ps
     - +31.6 / +17.1 / +4.0 ps
   * - Port registers from the mean at SS, clock-pin slew at TT
     - 15.3 ps, 43.8 ps
     - 24.2 ps, 32.2 ps
   * - Static drop ``VDD`` / ``VSS``, power
     - 0.23% / 0.22%, 38.1 mW
     - 0.28% / 0.20%, 38.2 mW
   * - Cells synthesized, final
     - 14,940, 17,247
     - 15,003, 17,292 (SLVT 6.3%)

Hold at FF is 1 ps short of the plan's aim of +5 ps, with no miss. The mutants check keeps the
five survivors of release 1.0. Own checks run on the mended design: bank scan shift (4 chains)
and its broken copy, scan isolation and its broken copy, the bank's audit, the bank's clock
report (skew 48.1 / 38.2 / 32.8 ps at SS / TT / FF), the four-state reset (496 ``clk`` and 46
``mgmt_clk`` edges) and the reorder-buffer sweep all pass. The sweep gives 1.8679 at depth 14
and 1.9869 at depth 24, which is 0.0008 under release 1.0's 1.9877 and so a miss against the
figure that was to hold. The mended dispatcher ends the bench's fill 135 cycles sooner, which
moves the workload's start against the ports' alternating priority. A copy of the bench outside
the repository that starts the workload one cycle later gives 1.8599 and 1.9853 on the same RTL,
so the alignment alone moves the figure by more than the difference.

The build of record
-------------------

The build folder of the first two attempts was lost when the machine was replaced during a
later restart of the top's routing, so both levels were built again by the committed flow from an empty build folder, in a
clean clone of commit 3777c55 (the flow of 5f0006b, the RTL of f853cd1). The stages are those of
the root ``Makefile``'s ``signoff`` target, with the same commands and thread counts, run by a
script outside the repository that adds ``--record`` to the top's sign-off, since the top's
figures in ``runs/signoff.csv`` were release 1.0's (``build/schedule.csv`` of that clone, from
03:32 on 2026-12-29). The bank part of the run is named ``ipt_bank_mends_3`` and the top part
``bled_ipt_mends_3``.

.. list-table::
   :header-rows: 1
   :widths: 22 9 12 12 45

   * - Stage
     - Threads
     - Start
     - Wall time
     - Result
   * - ``bank-clock-tree``
     - 6
     - 03:32:39
     - 568 s
     - bank to its clock tree, early views
   * - ``top-place``
     - 1
     - 03:42:07
     - 951 s
     - top placed on the early views: die 477.09 x 318.06 um, band 56.16 um, 20.6% of the
       band in cells
   * - ``bank``
     - 14
     - 03:42:07
     - 8,344 s
     - bank routed (17 violations held for three iterations, cleared later), its one-round ECO
       (7 violations held, cleared), views, scan shift and audit, all passing
   * - ``bank-signoff``
     - 6
     - 06:01:11
     - 1,998 s
     - SIGNOFF PASS, 29 checks, ``record`` comparing against the bank's figures of run
       ``ipt_bank_mends`` and passing
   * - ``top-clock-tree``
     - 8
     - 06:01:11
     - 2,004 s
     - clock tree, repair and global route with no overflow; setup -22.5 ps at SS on
       ``u_bank7/scan_in[1]``, hold +10.0 ps, on global-route parasitics, as in the second
       attempt
   * - ``top-route``
     - 14
     - 06:34:35
     - 3,354 s
     - detailed route: 22,837, 6,299, 4,475, 176, 6 and 0 violations
   * - ``top-finish``
     - 8
     - 07:30:29
     - 105 s
     - final database, GDS merged with the bank's
   * - ``top-eco``
     - 14
     - 07:32:14
     - 4,467 s
     - two passes of ``flow/bled_ipt/route_eco.tcl``, each routed to 0 violations (below)
   * - ``top-views``
     - 8
     - 08:46:41
     - 132 s
     - the top's views, one corner a session
   * - ``top-signoff``
     - 9
     - 08:48:53
     - 3,164 s
     - SIGNOFF PASS, 29 checks, ``record`` writing the top's figures
   * - ``checks``
     - 6
     - 08:48:53
     - 2,754 s
     - every project check passing (``runs/mends_3_checks.txt``)

The top's post-route ECO (``build/logs/top-eco.log``) read setup -49.2 ps (TNS -2,307.3 ps) and
hold -5.6 ps at SS, hold -14.3 ps at FF and 15 slew misses before its first pass. The first pass
split 13 slow clock leaves, moved port register branches (port registers at most 38.2 ps from
the register mean of 606.4 ps on its estimates), added 43 line buffers on long wires, routed two
input wires over the bank row again, repaired setup and hold, destroyed the wires of the 1,611
nets it changed or moved and routed them to 0 violations: setup +2.3 ps at SS, hold -14.4 ps at
FF and 3 slew misses, 4 misses in all. The second pass, which the flow runs when the first leaves a
miss, split 15 slow leaves, added 3 line buffers, changed 313 nets and routed them to 0
violations: setup +9.8 ps at SS, hold +9.1 ps at FF, no slew miss, 0 misses left, with the 1,659
port registers within 37.3 and 39.1 ps of the register mean. Release 1.0's passes ended at -0.1
and then +10.5 ps.

Sign-off of the top (``signoff run signoff/bled_ipt.toml --record -j 9``, run
``bled_ipt_mends_3``, ``runs/bled_ipt_mends_3_signoff.txt``): SIGNOFF PASS with 29 checks, among
them slack, clocks, electrical, routing, LVS, DRC, IR, power, equivalence, the bench, coverage and
the mutants; ``record`` wrote the top's figures to ``runs/signoff.csv`` in place of release
1.0's, so it was not compared in this run. Setup at SS is 0.2 ps under the plan's aim of +10 ps,
with no miss.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``bled_ipt_release_1_0``)
     - Mended (``bled_ipt_mends_3``)
   * - Setup at SS / TT / FF (func)
     - +10.5 / +193.9 / +264.5 ps
     - +9.8 / +175.8 / +249.1 ps
   * - Worst setup path
     - ``u_lookup0`` entry into ``u_scheduler0.oldest_bank``
     - ``u_lookup0.g_entry[2].bank[1]`` into ``u_scheduler0.oldest_bank[5]``
   * - Hold at SS / TT / FF, func and shift
     - +10.0 / +10.8 / +10.1 ps
     - +22.3 / +11.6 / +6.1 ps (func alone +22.3 / +14.9 / +8.6 ps)
   * - Port registers from the mean at SS / TT / FF, clock-pin slew at TT
     - 39.7 / 36.2 / 33.8 ps, 49.7 ps
     - 39.6 / 36.1 / 36.4 ps, 54.8 ps
   * - Worst slew, capacitance
     - no pin over a limit
     - 299.5 ps at ``pass_repeater_12412/A`` (limit 320 ps), 16.0 fF (limit 23.04 fF)
   * - Static drop ``VDD`` / ``VSS``
     - 1.81% / 1.78%
     - 1.81% / 1.78% at ``u_bank2``
   * - Power, workload at TT
     - 201.7 mW
     - 203.0 mW
   * - Cells synthesized, cell area, wire length
     - 26,294, 7,416 um2, 1.0724e6 um
     - 28,205, 7,991 um2, 1.1138e6 um
   * - Sustained workload, ``ROB_DEPTH`` 14; latencies
     - 1.868; 11 and 2
     - 1.8679; 11 and 2

The top grew with the order ring: 7,792 registers against 7,516, 44,762 final cells against
41,318 (fill, taps and the banks not counted), of them 5,597 hold buffers against about 4,900.
Register skew at SS rose from 208.3 to 280.8 ps (clock report, stage ``checks``, registers from
539.7 to 820.5 ps); which registers make the spread in this build was not traced. These stay open in ``signoff/pending``, with the 108 registers
in 19 groups of the top that load under an enable without a clock gate (93 in 18 in release 1.0;
the order ring's head and tail pointers among them, ``runs/bled_ipt_mends_3_gating.txt``).

Own checks on this build (stage ``checks``, ``runs/mends_3_checks.txt``): scan shift through the
bank's 4 chains of 857 flops and all 41 chains of the top (the banks' 32, 8 of 962 or 963 flops
and one of 86), and the broken copies failing at each level; scan isolation and its broken copy; the top's audit
(44,762 cells, none outside the list, SLVT 2.2%); clock reports of both levels; flat timing across
both levels in func and shift at SS, TT and FF (setup +6.1 / +163.3 / +230.3 ps, hold +21.4 / +16.5
/ +9.1 ps in func); the four-state reset (496 ``clk`` and 46 ``mgmt_clk`` edges); and the
reorder-buffer sweep (1.8679 at depth 14 and 1.9869 at depth 24, with the backpressure run passing
at both). ``make handoff`` on the build wrote the package again (36 files, both audits and view
checks passing, broken view copies failing; ``runs/handoff_MANIFEST.txt``). On the same build,
``make -C flow/bled_ipt route-picture`` drew ``runs/bled_ipt_route.png`` and ``make -C flow
port-paths`` wrote ``runs/bled_ipt_mends_3_port_paths.txt`` (``upd_cmd_data`` into
``u_update.port_key`` at +279.4 ps at SS).

The figure at depth 24 stays 0.0008 under release 1.0's 1.9877, for the reason given above; it
rounds to 1.987 against the 1.988 that was to hold, and is a listed miss.
