Bled-IPT hand-off notes
=======================

Bled-IPT is the NIC's remote-page translation table: a top level ``bled_ipt`` with eight hardened
``ipt_bank`` partitions on ASAP7, built for a 1.0 GHz core clock and a 100 MHz management clock.
These notes are for the chip team that places the block.

**Both levels are signed off.** The bank of record passes its sign-off (SIGNOFF PASS, 28 checks,
run ``ipt_bank_signoff_7``). It is the bank placed again with its pins fixed and taken through two
rounds of the post-route ECO (runs ``ipt_bank_eco_5`` and ``ipt_bank_eco_6``, commit 648cd44). The
top of record is run 11 (commit aed1189) followed by four rounds of its post-route ECO (runs
``bled_ipt_eco_1`` to ``bled_ipt_eco_4``, commits c5557a8, 7c0d17a, df0fd39 and aaccdea). The
first three repaired on the last one's extraction and routed every signal wire again to zero
router violations, and the third ended with flavour swaps that keep every wire. The fourth added
a clock delay ahead of the update port's gate, a line buffer and 9 hold buffers, and routed only
the 20 nets that they changed. Its sign-off (run ``bled_ipt_signoff_8``) gives SIGNOFF PASS, and
flat timing across both levels is met in both modes at every corner, with +0.5 ps of setup at SS
(see Open items for what is still short of the plan).
Every figure below names the run it comes from. A top figure marked run 11 was measured before
the ECO and has not been taken again on its result. The package of this layout was written by
``make handoff`` with its view check, and its manifest is kept as ``runs/handoff_MANIFEST.txt``.

Package
-------

``make handoff`` writes the package into ``build/handoff``. Each file is named after its level
(``bled_ipt`` or ``ipt_bank``), and ``MANIFEST`` gives the name, size in bytes and SHA-256 of
every other file.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``LEVEL.lef``
     - Abstract of the routed level, written with the slow view.
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, one corner a session. The top's views are
       written from the ECO's database in function (``scan_en`` and ``test_mode`` held at 0)
       from the SDC without port drivers. The bank's are the ones the top's sign-off reads,
       which leave the test pins free.
   * - ``LEVEL.v``
     - Final netlist without supplies and without physical-only cells (taps, fill, decap), as the
       flow writes it. This is the one for timing, simulation and equivalence.
   * - ``LEVEL_physical.v``
     - Final netlist with ``VDD`` and ``VSS`` and every physical cell (``write_verilog
       -include_pwr_gnd``), for LVS and supply-aware checks.
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Parasitics of the routed level. ASAP7 has one set of extraction rules, so the three files
       are the same extraction, and their checksums in ``MANIFEST`` are equal.
   * - ``LEVEL.def``
     - Routed layout, written from the final database.
   * - ``LEVEL.gds``
     - Layout. The top's GDS has the bank layout merged into each of its eight instances.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, written by ``write_sdc`` from ``constraints/LEVEL.sdc``. Port
       delays count from the clock port here. Sign-off counts the same delays from the mean clock
       arrival at the registers.
   * - ``LEVEL_scan_chains.txt``, ``LEVEL_scan.txt``
     - Flop order of every chain, and the scan report (chains, lengths, ports, clocks, lockup
       latches, flops off the chains with their reason).
   * - ``LEVEL_gating.txt``
     - Clock-gating report by unit, with every ungated register group and its reason.
   * - ``LEVEL_audit.txt``, ``LEVEL_views.txt``
     - Cell-list and SLVT audit, and the check of the LEF pins against the Liberty views and
       both netlists.

Pins
----

The top is 477.09 by 318.06 um. Every signal pin is on the die edge, and positions below are
along the edge in um from the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 52 30

   * - Edge
     - Layer
     - Ports, west to east or south to north
     - Span (um)
   * - South
     - M7
     - ``scan_in[40:0]``, ``upd_cmd_*``, ``lk0_rsp_*``, ``lk0_req_*``
     - 156.30 to 231.57
   * - South
     - M5
     - ``rst_n``, ``clk``, ``scan_en``, ``test_mode``
     - 237.08 to 239.96
   * - South
     - M7
     - ``lk1_req_*``, ``lk1_rsp_*``, ``upd_sts_*``, ``scan_out[40:0]``
     - 245.52 to 292.11
   * - North
     - M7
     - ``reg_wdata``, ``reg_addr``, ``reg_write``, ``reg_req``
     - 219.02 to 231.57
   * - North
     - M5
     - ``mgmt_rst_n``, ``mgmt_clk``
     - 238.04 to 239.00
   * - North
     - M7
     - ``reg_ack``, ``reg_err``, ``reg_rdata``
     - 245.52 to 253.97
   * - West
     - M4
     - ``pt_in_data[575:0]``, bit 0 lowest, 0.528 um apart
     - 7.21 to 310.81
   * - East
     - M4
     - ``pt_out_data[575:0]``, each bit at the height of its ``pt_in_data`` bit
     - 7.21 to 310.81

The M7 buses sit over the two centre banks and the M5 controls in the middle channel, as
``flow/bled_ipt/pins.tcl`` places them. The lists were read from the abstract of run
``bled_ipt_route_4`` (run 9). The pins have not moved since. Run 11 placed them with the same
script, its pin shapes are identical to run 9's, and the ECO does not touch them. The bank's 385
signal pins are all on its south edge, on M3 and M5, between 24 and 63 um from its west edge.
The bank of record was placed with every pin fixed at its shape in ``flow/ipt_bank/pins.txt``,
and its abstract LEF is identical to the earlier bank's.

Port budgets
------------

The limits are the specification's, as ``signoff/bled_ipt.limits.toml`` holds them, and
``constraints/bled_ipt.sdc`` sets them. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every
output loaded with 10 fF. The minimum delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Source
   * - ``lk0_*``, ``lk1_*``, ``upd_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - limits
   * - ``pt_in_data``, ``pt_out_data``
     - ``clk``
     - 450 ps
     - 450 ps
     - limits
   * - ``reg_*``
     - ``mgmt_clk``
     - 5 ns
     - 5 ns
     - limits
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - ``clk``
     - 400 ps, shift only
     - 400 ps, shift only
     - limits (``scan_*``)
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``mgmt_clk``
     - 5 ns, shift only
     - 5 ns, shift only
     - SDC
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - 200 ps
     -
     - SDC
   * - ``rst_n``, ``mgmt_rst_n``
     - none
     - at most one period of its clock to the synchronizer, no hold
     -
     - SDC

In shift mode both clocks run at 10 ns, and the limits ask for at least 400 ps on every port
there. The chip gets 200 ps for ``scan_en`` and ``test_mode``, half the lookup budget, because
they fan out to every bank and each bank needs them by 400 ps. The reset pins carry no input
delay, since each is asserted asynchronously and released through a synchronizer in its own
domain.

The scan ports have no timing in function. The ``func`` mode cuts every path from the
``scan_in`` ports and to the ``scan_out`` ports (commit a341777), and only ``shift`` times them.
With ``scan_en`` held at 0, a ``scan_in`` port reaches only SI pins of scan flops whose SE
follows ``scan_en``, or a bank's ``scan_in`` pin behind which the same holds, so no flop captures
it. ``make -C flow top-scan-isolation`` proves this on the final databases of both levels, and
``top-scan-isolation-broken`` must fail on a copy with one gate input moved onto a scan input.
The interface leaves ``scan_out`` undefined in function (*Bled-IPT interface*, Clocks, resets
and test). The chip's own function mode should cut the scan ports in the same way, because the
timing views still carry their arcs (see Known limits of the views).

Clocks
------

``clk`` enters at the south centre and ``mgmt_clk`` at the north centre. Both trees are built and
propagated in the views. The table gives the insertion delay from the clock pin in ps on the top
of record (run ``bled_ipt_eco_4``), measured by ``make -C flow clock-report LEVEL=bled_ipt``
without the SDC's derates.

=======================================  =======  =======  =======
Insertion (ps)                           SS       TT       FF
=======================================  =======  =======  =======
``clk`` at top registers, mean           601.1    455.2    371.5
``clk`` at top registers, min to max     510-786  380-601  306-499
``clk`` register skew                    275.8    221.5    192.9
``clk`` at the eight bank clock pins     361.7    278.8    230.4
``mgmt_clk`` at registers, mean          239.8    169.6    131.7
Worst slew at a ``clk`` register pin     57.9     50.3     47.0
=======================================  =======  =======  =======

Each bank's clock pin is driven early, by about the bank's own insertion, so that the bank's
registers and the top's meet across the crossbars. Inside the bank of record the registers are
reached 246.9 ps after the clock pin at SS, 187.6 ps at TT and 155.1 ps at FF
(``runs/ipt_bank_clock_report.txt``). The bank pins are reached 240.8 ps before the top's
register mean at SS, so the bank registers sit 6 ps after the top's mean (10 ps at TT, 13 ps at
FF). Run 11's tree had been built for the earlier bank, whose insertion was about 300 ps at SS,
and with the bank of record its bank registers would have sat about 34 ps ahead of the top's.

The post-route ECO trims the routed tree (``flow/bled_ipt/eco_clock.tcl``). It first splits every
leaf whose slowest register pin is over 62 ps of slew at SS, and gives a lone far register its
own copy of the leaf buffer. It then adds delay buffers to the bank branch until the banks'
registers, taken as the clock pin arrival plus the slow view's insertion delay, lie within 20 ps
of the top's register mean. Last, each branch of port registers (its clock gate, or else its leaf
buffer) gets a delay buffer or is fed one level higher until its registers lie within 30 ps of
the mean. The 30 ps is set by design and leaves 20 ps of sign-off's 50 ps for the new routing.
The port registers are those on the ``func`` mode's port paths, so the chains' first and last
flops no longer count now that the scan ports are cut. One of them stood 85.5 ps from the mean
at SS in run 11.

The first round's own log gives the result. The branches ended at most 35.9 ps from the mean on
the stage's estimates, and after the new routing its extracted timing (with the 5% derate) read:

.. code-block:: text

   ECO clock report: register mean 628.4 ps, 1622 port registers from -34.5 to 34.0 ps of it, worst u_pass_through.pt_out_data[412]$_DFF_P_/CLK

The second round gave the level-1 clock nets of lookup port 0's fourteen reorder entries, which
drove 19 to 33 leaf buffers spread over up to 170 um with up to 255 ps of slew at SS, one more
level of buffers. That did not bring their registers forward: the latest register at SS moved
from 740.6 to 784 ps, and the register skew from 234.0 to 275.7 ps (``runs/bled_ipt_eco_2.rst``).
The entries' registers are spread along the band, which only a new placement changes. The third
round made no clock edit; its flavour swaps gave three leaf buffers of ``u_update``'s port
registers a slower flavour. The fourth put one BUFx4 ahead of ``u_update.u_port_gate``'s clock
pin, which clocks the update port's input registers about 24 ps later at SS: the
``upd_cmd_data`` inputs run about 500 ps of repeaters from the south edge to the update unit,
and those registers had stood 9 to 21 ps before the register mean. This is useful skew within
the port budgets' rule, and it takes hold margin from those inputs (9 hold buffers).

Sign-off (run ``bled_ipt_signoff_8``) puts every one of the 1,622 port registers within 28.1 ps
of the mean at SS, 23.9 ps at TT and 21.6 ps at FF, against 85.5 ps at SS in run 11 and the
limit of 50 ps, and the worst register clock pin at 50.3 ps at TT, against 85.3 ps in run 11 and
the limit of 60 ps. Inner clock buffers are driven more slowly, up to 206.1 ps at SS at
``clk_leaf_split_377/A``. That is under the design's 320 ps limit, and the SDC sets no separate
limit on clock paths.

Resets and the register port
----------------------------

``rst_n`` and ``mgmt_rst_n`` are active low and may be driven asynchronously to their clocks. Both
clocks must run while a reset is low, because no flop has an asynchronous reset. The
specification (*Bled-IPT interface*, Resets) gives what each reset does alone and together.
The figures the chip must meet are these:

================  ============================  =============================================
Reset             Minimum low time              Ports closed
================  ============================  =============================================
``rst_n``         8 ``clk`` cycles              lookup and update ports until the post-reset
                                                clear of 256 cycles ends
``mgmt_rst_n``    4 ``mgmt_clk`` cycles         register port from edge 3 to edge F4
================  ============================  =============================================

The register port is a four-phase handshake on ``mgmt_clk`` (*Bled-IPT interface*, Register port).
The master holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` until ``reg_ack``, which
is high for exactly one cycle with ``reg_rdata`` and ``reg_err``. An access completes within 12
``mgmt_clk`` cycles. Inside, the only crossing between the clocks is this handshake: request and
acknowledge levels pass two-flop synchronizers, and the held data is sampled only after them.
The SDC bounds every path between the clocks to one core period and removes its hold check. The
crossing entries in ``signoff/bled_ipt.toml`` list the two reset synchronizers, the two handshake
synchronizers and the held data they qualify. The chip needs no constraint of its own between
``clk`` and ``mgmt_clk`` beyond declaring them asynchronous.

Pass-through
------------

The 576-bit bus has two flop stages and no function. In run 11 stage 1 stands 8.3 to 10.0 um
from the west edge, and stage 2 461.5 to 463.3 um from it, which is 13.8 to 15.6 um inside the
east edge (cell origins, read from the shapes of the final database). Run 9 had them within
1 um of these places. Each bit runs east on M6 over both bank rows. The value at
``pt_out_data`` is the value at ``pt_in_data`` two ``clk`` edges earlier, with no reset and no
clock gate, so the latency holds through either reset. The bench measures it at exactly 2 cycles
(``FIGURE passthrough_latency``, run ``test=passthrough``, commit 18d55ca). In shift mode both
stages are on the top's scan chains.

Power
-----

The top takes ``VDD`` and ``VSS`` on an M8 and M9 mesh, and the abstract shows its supply pins on
M1, M2, M8 and M9. The feed points of the drop analysis are in ``signoff/bled_ipt.bumps.toml``:
27 bumps a net on M9, in six rows 50 um apart with ``VSS`` 5.4 um beside each ``VDD`` column, each
bump given as five points 4 um apart along its strap.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Figure
     - Value
     - Run
   * - Power of the top, workload at TT
     - 203.3 mW, each bank counted at 20.91 mW
     - ``bled_ipt_signoff_6``
   * - Power of a bank alone, its own workload at TT
     - 38.11 mW
     - ``ipt_bank_signoff_7``
   * - ``VDD`` drop, top with banks
     - 1.81% (12.7 mV at ``u_bank2``, 287.7, 65.5 um), limit 2.5%
     - ``bled_ipt_signoff_6``
   * - ``VSS`` drop, top with banks
     - 1.785% (12.5 mV at ``u_bank2``, 287.5, 65.5 um), limit 2.5%
     - ``bled_ipt_signoff_6``
   * - Drop inside a bank, ``VDD`` and ``VSS``
     - 0.23% and 0.22%, limit 0.5%
     - ``ipt_bank_signoff_7``

In the top's analysis each bank draws 20.91 mW: six SRAMs at the specification's 3 mW per macro
at full read rate, and 2.91 mW of logic from the earlier bank's power run. The logic of the bank
of record draws 3.09 mW on the same workload (38.11 mW, of which 35.02 mW in its SRAMs). The
drop maps are ``runs/bled_ipt_drop_VDD.png`` and ``runs/ipt_bank_drop_VDD.png`` with their
``VSS`` twins.

Cells, scan and clock gating
----------------------------

The audit (``scripts/audit_cells.tcl``), the scan report (``scripts/scan_report.tcl``) and the
gating report (``scripts/gating_report.tcl``) ran on the final databases of the top after its
first ECO round (run ``bled_ipt_eco_1``) and of the bank of record (run ``ipt_bank_eco_6``); the
audit ran again after the fourth round (run ``bled_ipt_eco_4``). The ECO rounds add clock, repair
and hold cells to the top but no register, and leave the chains' order as it was.

=======================================  ====================  ====================
Figure                                   Top                   Bank
=======================================  ====================  ====================
Final cells                              43,932 without fill,  17,274 without fill
                                         taps and banks
Cells outside the approved list          0                     0
SLVT share (limit 28%)                   2.0%                  5.5%
Flops on a scan chain                    7,508 of 7,516        3,428 of 3,428
Chains (length)                          8 of 927 or 928 on    4 of 857
                                         ``clk``, 1 of 86 on
                                         ``mgmt_clk``
Lockup latches                           0                     0
Registers behind a clock gate            6,040 of 7,516        3,218 of 3,428
                                         (80.4%)               (93.9%)
Ungated with an enable, no reason        93 in 18 groups       78 in 31 groups
=======================================  ====================  ====================

The top's 41 scan ports carry 32 bank chains (``scan_in[4b+k]`` to ``u_bankb/scan_in[k]``) and
its own nine. Every chain stays on one clock and within one level, so no lockup latch is needed.
The eight flops off the chains are the stages of the two reset synchronizers and the two
handshake synchronizers, which stay plain flops by design (``test_mode`` bypasses the reset
ones). Every chain's links were traced in the database and match the stitcher's order. Shift
through all 41 chains of the final netlists passes, and a copy with one chain broken fails on
that chain (``make -C flow/bled_ipt scan scan-broken``, after ``bled_ipt_eco_4``). The bank's four chains pass the
same test on the bank of record.

Full clock gating is asked for, and the plan sets no share below it. Of the top's 1,476 ungated
registers, 1,152 are the pass-through stages (no valid, so nothing to gate), 8 are synchronizer
stages and 223 load every cycle. Without the pass-through the top is 94.9% gated. The remaining
93 top and 78 bank registers have an enable after synthesis but no gate: the reorder-buffer head
and tail pointers, the update queue pointers, the handshake levels and, in the bank, the
relocation engine's step and write registers, the error-injection settings and the clear
address. They are findings, listed by name in ``runs/bled_ipt_gating.txt`` and
``runs/ipt_bank_gating.txt``.

Targets and measured results
----------------------------

Each figure names the run it was measured in.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Target
     - Specification
     - Measured, run
   * - Sustained lookups per cycle
     - at least 1.8
     - 1.868 on the RTL at ``ROB_DEPTH`` 14, 1.988 at 24 (``test=workload``, 18d55ca;
       ``tests/rob_sweep``, 92c5c48)
   * - Lookup latency without contention
     - at most 12 cycles
     - 11 (``test=latency``, 18d55ca)
   * - Pass-through latency
     - exactly 2 cycles
     - 2 (``test=passthrough``, 18d55ca)
   * - Top outline
     - rectangular, 1.5:1
     - 477.09 x 318.06 um (``bled_ipt_grt_1``)
   * - Channels between partitions
     - at most 12 um
     - 11.98 um (``bled_ipt_grt_1``)
   * - Setup at 1.0 GHz, SS
     - WNS 0
     - bank +1.2 ps (``ipt_bank_signoff_7``); top +2.2 ps (``bled_ipt_signoff_8``); flat
       +0.5 ps (``runs/bled_ipt_flat_timing.txt``)
   * - Hold, FF
     - WNS 0
     - bank +9.1 ps; top +8.5 ps at FF, +18.3 ps at TT (``bled_ipt_signoff_8``); flat
       +6.0 ps at FF
   * - Port-register skew, SS
     - at most 50 ps
     - bank 16.4 ps; top 28.1 ps (``bled_ipt_signoff_8``)
   * - Register clock-pin slew, TT
     - at most 60 ps
     - bank 43.5 ps; top 50.3 ps (``bled_ipt_signoff_8``)
   * - Cells outside the list, SLVT share
     - 0, at most 28%
     - 0 and 0; bank 5.5%, top 2.0% (``bled_ipt_eco_4``)
   * - Static drop
     - 0.5% bank, 2.5% top
     - bank 0.23% and 0.22%; top 1.81% and 1.785% (``bled_ipt_signoff_8``)
   * - Detailed-route violations, top
     - 0
     - 0, and routing, LVS and DRC pass (``bled_ipt_signoff_8``)
   * - Full sign-off
     - SIGNOFF PASS
     - bank SIGNOFF PASS (``ipt_bank_signoff_7``); top SIGNOFF PASS (``bled_ipt_signoff_8``)

Known limits of the views
-------------------------

* ``fakeram_256x64`` has only a typical view (0.7 V, 25 C). Timing through it carries a 10%
  derate instead of 5%, and every figure that rests on it is an estimate.
* The views of both levels keep arcs on the scan ports in function. The bank's view is written
  with ``scan_en`` free, and the top's with ``scan_en`` at 0 but without the cut, while the scan
  cells' SI arcs do not depend on ``scan_en``. A chip that reads the views without cutting the
  scan ports will see setup misses on them that do not exist in function.
* A Liberty view leaves out every path inside its level. In run 11, flat timing across both
  levels (``make -C flow flat-timing``) read setup 16 ps worse at SS than the top's sign-off on
  the bank's views (-90.5 against -74.6 ps). On the third ECO round's result flat timing read
  3.1 ps worse than sign-off at the same endpoint (-20.3 against -17.2 ps), and on the fourth's
  1.7 ps worse (+0.5 against +2.2 ps).
* The slow view of run 9's top gave ``clk`` a maximum clock-tree path of 335 ps, below its
  minimum of 541 ps. The views of the layout of record (``make handoff`` after
  ``bled_ipt_eco_4``) are in order at every corner: 488 to 778 ps at SS, 364 to 596 ps at TT and
  295 to 495 ps at FF.
* ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain input pins. The view check matches
  supplies by name only.

Open items
----------

These misses of the top of record and its bank matter most for the chip:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Top setup margin
     - +2.2 ps at SS in sign-off and +0.5 ps in flat timing, on ``upd_cmd_data`` into
       ``u_update.port_key``: these inputs cross about 500 ps of repeaters from the pins on the
       south edge to the update unit after the port budget's 400 ps, and their registers are
       clocked about 24 ps late at SS to take it. An input budget under 400 ps on
       ``upd_cmd_data`` at the chip would fail them. Hold passes at every corner.
   * - Top signal slew
     - No pin over 0.32 ns; the worst is ``upd_sts_data[7]`` at 316.8 ps at SS
       (``bled_ipt_signoff_8``).
   * - Top register skew and hold buffers
     - Register skew is 275.8 ps at SS: lookup port 0's reorder-entry registers are spread along
       the band and come up to 185 ps after the mean; only a new placement changes that. About
       6,930 hold buffers, against the plan's 1,500, most on the pass-through stage 1 inputs.
   * - Bank setup margin
     - +1.2 ps at SS on a command key input, a path that each new routing has moved by tens of
       picoseconds.
   * - Clock gating
     - 93 top and 78 bank registers have an enable but no gate.

Rebuilding
----------

The package builds from a checkout with the installed tools:

.. code-block:: text

   make bank        # bank to GDS through both ECO rounds, its views, scan shift and audit
   make top         # top to GDS through its ECO, and its views (builds the bank first)
   make handoff     # top's views again, then build/handoff with its MANIFEST

``make handoff`` stops when any view or layout file of either level is missing, when the views
disagree with the LEF, or when the view check passes a broken copy of the top's views. The
collection alone runs as ``make handoff-manifest``, and ``HANDOFF``, ``HANDOFF_TOP`` and
``HANDOFF_TOP_VIEWS`` move it to other folders. The reports also run alone:

.. code-block:: text

   SCAN_DESIGN=build/bled_ipt/final.odb SCAN_CHAINS=build/bled_ipt/scan_chains.txt \
     SCAN_BLOCK_CHAINS=build/ipt_bank/scan_chains.txt SCAN_OUT=scan.txt \
     openroad -no_init -no_splash -exit scripts/scan_report.tcl
   GATING_DESIGN=build/bled_ipt/final.odb GATING_OUT=gating.txt \
     openroad -no_init -no_splash -exit scripts/gating_report.tcl
   python3 scripts/check_views.py --lef bled_ipt.lef --liberty bled_ipt_slow.lib --netlist bled_ipt.v
   tests/check_views/run.sh bled_ipt.lef bled_ipt_slow.lib bled_ipt.v build/check_views
