Three faults of release 1.0, their mends and the layout that carries them
=========================================================================

Release 1.0 (commit 5c23d44) had three faults against the interface specification. Each is
mended in the RTL of commit f853cd1, each has a test in the project's bench that fails on the
release and passes on the mend, and the mended design is laid out again by the committed flow
from a clean clone (``make signoff``, below). No ECO script or metal patch was written for the
mends, so nothing of the kind stays outside the flow.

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
mended top's detailed route, post-route ECO, views, sign-off and own checks have not run.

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

Open: the mended top (detailed route, ECO, views, sign-off, flat timing, scan and audit), the
hand-off package of the mended design, and the depth-24 workload figure.
