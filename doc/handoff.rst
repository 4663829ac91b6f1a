Bled-IPT hand-off notes
=======================

Bled-IPT is the NIC's remote-page translation table: a top level ``bled_ipt`` with eight hardened
``ipt_bank`` partitions on ASAP7, built for a 1.0 GHz core clock and a 100 MHz management clock.
These notes are for the chip team that places the block.

**The block is not signed off.** Every figure below names the run it comes from. The layout of
record is now the top of run 11 (commit aed1189, sign-off run ``bled_ipt_signoff_3``), which
routes without a violation, and the bank after its post-route ECO (run ``ipt_bank_eco_2``). The
package has not yet been written from run 11. Where a section below names run
``bled_ipt_route_4`` (run 9), its figures describe the earlier package, and they will be renewed
when ``make handoff`` runs on the layout of record.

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
       written in function (``scan_en`` and ``test_mode`` held at 0) from the SDC without port
       drivers. The bank's are the ones the top's sign-off reads, which leave the test pins
       free.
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
``flow/bled_ipt/pins.tcl`` places them. The lists come from the abstract of run
``bled_ipt_route_4``. The bank's 385 signal pins are all on its south edge, on M3 and M5,
between 24 and 63 um from its west edge.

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
     - 400 ps
     - 400 ps
     - limits (``scan_*``)
   * - ``scan_in[40]``, ``scan_out[40]``
     - ``mgmt_clk``
     - 5 ns
     - 5 ns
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

In shift mode both clocks run at 10 ns and the port delays stay as in function, and the limits
ask for at least 400 ps on every port there. The chip gets 200 ps for ``scan_en`` and
``test_mode``, half the lookup budget, because they fan out to every bank and each bank needs
them by 400 ps. The reset pins carry no input delay, since each is asserted asynchronously
and released through a synchronizer in its own domain.

Clocks
------

``clk`` enters at the south centre and ``mgmt_clk`` at the north centre. Both trees are built and
propagated in the views. The table gives the insertion delay from the clock pin in ps, measured
on the routed top by ``make -C flow clock-report LEVEL=bled_ipt`` (``runs/bled_ipt_clock_report.txt``,
run ``bled_ipt_route_4``).

=======================================  =======  =======  =======
Insertion (ps)                           SS       TT       FF
=======================================  =======  =======  =======
``clk`` at top registers, mean           612.8    462.4    377.0
``clk`` at top registers, min to max     565-671  426-522  346-437
``clk`` register skew                    105.8    96.5     91.3
``clk`` at the eight bank clock pins     338.8    260.2    213.8
``mgmt_clk`` at registers, mean          211.7    148.8    115.0
=======================================  =======  =======  =======

Each bank's clock pin is driven early, by about the bank's own insertion, so that the bank's
registers and the top's meet across the crossbars. At SS the bank pins are reached 274 ps before
the top's register mean, against 300 ps inside the bank (``runs/ipt_bank_clock_report.txt``);
at TT 202 against 222 ps, at FF 163 against 177 ps. The bank registers therefore sit 14 to 26 ps
after the top's mean.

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

The 576-bit bus has two flop stages and no function. Stage 1 stands 7.3 to 10.0 um from the west
edge, and stage 2 461.6 to 463.3 um from it, which is 13.8 to 15.5 um inside the east edge (final
database of run ``bled_ipt_route_4``). Each bit runs east on M6 over both bank rows. The value at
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
   * - Power, workload at TT
     - 332.7 mW, the banks at 37.9 mW each
     - ``bled_ipt_signoff_2``, ``ipt_bank_signoff_5``
   * - ``VDD`` drop, top with banks
     - 8.17% (57.2 mV at ``u_bank2``), limit 2.5%
     - ``bled_ipt_signoff_2``
   * - ``VSS`` drop
     - not computed, the rail is cut off at the south edge
     - ``bled_ipt_signoff_2``
   * - Drop inside a bank
     - 0.23%, limit 0.5%
     - ``ipt_bank_signoff_5``

The grid was redesigned from the drop analysis (record ``bled_ipt_grid_1``). Run 11 measured:

=====================================  ==================================================
Figure                                 Value (run ``bled_ipt_signoff_3``)
=====================================  ==================================================
``VDD`` drop                           1.81%, 12.70 mV at ``u_bank2`` (287.7, 65.5) um
``VSS`` drop                           1.78%, 12.49 mV at ``u_bank2`` (287.5, 65.5) um
Router violations, LVS shorts          0 and 0
Setup at SS, hold at FF                -74.6 ps (363 endpoints), -0.30 ps (1 endpoint)
=====================================  ==================================================

Each bank counts 20.91 mW there: six SRAMs at the specification's 3 mW per macro at full read
rate and 2.91 mW of logic from the bank's own power run.

Cells, scan and clock gating
----------------------------

The audit (``scripts/audit_cells.tcl``), the scan report (``scripts/scan_report.tcl``) and the
gating report (``scripts/gating_report.tcl``) ran on the final databases of runs
``bled_ipt_route_4`` and ``ipt_bank_eco_2``.

=======================================  ====================  ====================
Figure                                   Top                   Bank
=======================================  ====================  ====================
Cells, fill and taps excluded            39,120                17,993
Cells outside the approved list          0                     0
SLVT share (limit 28%)                   0.8%                  2.4%
Flops on a scan chain                    7,517 of 7,525        3,427 of 3,427
Chains (length)                          8 of 928 or 929 on    4 of 856 or 857
                                         ``clk``, 1 of 86 on
                                         ``mgmt_clk``
Lockup latches                           0                     0
Registers behind a clock gate            6,049 of 7,525        3,218 of 3,427
                                         (80.4%)               (93.9%)
Ungated with an enable, no reason        93 in 18 groups       78 in 31 groups
=======================================  ====================  ====================

The top's 41 scan ports carry 32 bank chains (``scan_in[4b+k]`` to ``u_bankb/scan_in[k]``) and
its own nine. Every chain stays on one clock and within one level, so no lockup latch is needed.
The eight flops off the chains are the stages of the two reset synchronizers and the two
handshake synchronizers, which stay plain flops by design (``test_mode`` bypasses the reset
ones). Every chain's links were traced in the database and match the stitcher's order.

Full clock gating is asked for, and the plan sets no share below it. Of the top's 1,476 ungated
registers, 1,152 are the pass-through stages (no valid, so nothing to gate), 8 are synchronizer
stages and 223 load every cycle. Without the pass-through the top is 94.9% gated. The remaining
93 top and 78 bank registers have an enable after synthesis but no gate: the reorder-buffer head
and tail pointers, the update queue pointers, the handshake levels and, in the bank, the
relocation engine's step and write registers, the error-injection settings and the clear
address. They are findings, listed by name in the gating reports.

Targets and measured results
----------------------------

The figures are the README's, with their runs.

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
     - bank -11.4 ps (``ipt_bank_signoff_5``), top -116.3 ps (``bled_ipt_signoff_2``), flat
       -171.4 ps (``runs/bled_ipt_flat_timing.txt``)
   * - Hold, FF
     - WNS 0
     - bank -0.26 ps, top met, flat +7.7 ps
   * - Cells outside the list, SLVT share
     - 0, at most 28%
     - 0 and 0; bank 2.4%, top 0.8%
   * - Static drop
     - 0.5% bank, 2.5% top
     - bank 0.23%, top ``VDD`` 8.17%, ``VSS`` not computed
   * - Detailed-route violations, top
     - 0
     - 2,589 (``bled_ipt_route_4``)
   * - Full sign-off
     - SIGNOFF PASS
     - bank SIGNOFF OPEN, top SIGNOFF FAIL (``ipt_bank_signoff_5``, ``bled_ipt_signoff_2``)

Known limits of the views
-------------------------

* ``fakeram_256x64`` has only a typical view (0.7 V, 25 C). Timing through it carries a 10%
  derate instead of 5%, and every figure that rests on it is an estimate.
* The bank's Liberty has no condition on ``scan_en``, so its scan arcs are timed in function too.
  The top's worst setup path (``scan_in[14]`` into ``u_bank3/scan_in[2]``) is such an arc.
* A Liberty view leaves out every path inside its level. Flat timing across both levels
  (``make -C flow flat-timing``) read setup 55 ps worse at SS than the top on the bank's views.
* The slow view of the top gives ``clk`` a maximum clock-tree path of 335 ps, below its minimum
  of 541 ps, where the typical and fast views are in order (516 over 410, 433 over 335). The
  value is close to the bank pins' arrival at SS (339 ps), so the writer appears to take it for
  the maximum. Use the insertion table above for the slow corner.
* ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain input pins. The view check matches
  supplies by name only.
* The views and parasitics come from a layout whose router stopped with violations in the band,
  so its timing can still move when the routing is finished.

Open items
----------

Every miss stands in ``signoff/pending`` with its figure. For the chip these matter most:

=====================================  ==========================================================
Item                                   State
=====================================  ==========================================================
Top setup                              -74.6 ps at SS, 363 endpoints, TNS -11.85 ns (run 11);
                                       output setup -77.0 ps on scan outputs; hold -0.30 ps
Top clocks                             port-register skew 85.5 ps at SS against 50, clock-pin
                                       slew 85.3 ps at TT against 60
Top scan-end slew                      55 pins over 0.32 ns at SS, worst ``scan_out[32]`` 0.94 ns
Bank                                   setup -11.4 ps (9 endpoints), hold -0.26 ps (1 endpoint)
=====================================  ==========================================================

Rebuilding
----------

The package builds from a checkout with the installed tools:

.. code-block:: text

   make bank        # bank to GDS, its views, scan shift and audit
   make top         # top to GDS and its views (builds the bank first)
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
