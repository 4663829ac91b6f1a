Bled-IPT hand-off notes
=======================

Bled-IPT is the NIC's remote-page translation table: a top level ``bled_ipt`` with eight hardened
``ipt_bank`` partitions on ASAP7, built for a 1.0 GHz core clock and a 100 MHz management clock.
These notes are for the chip team that places the block.

**The mended design: both levels signed off from one build.** The RTL of commit f853cd1 mends
three faults of release 1.0, and the interface specification describes the mended design: a
table clear waits for the banks alone, with up to 16 commands held at the update port until their
statuses leave, an error injection leaves a slot that stays uncorrectable alone, and the core
takes no register request for 32 ``clk`` cycles after a core reset. The committed flow's stages
built both levels from an empty build folder in a clone of commit 3777c55
(``runs/mends_1_0.rst``, The build of record), and gave SIGNOFF PASS for the bank (run
``ipt_bank_mends_3``) and for the top (run ``bled_ipt_mends_3``), with every project check
passing. The bank is routed and repaired by one post-route ECO that routes only the nets it
changes. The top is placed while the bank routes, on views written from the bank's clock tree,
and from its clock tree on it is timed against the finished bank's views; one post-route ECO
script, run a second time when the first pass leaves a miss, closes it. Every figure below names
the run it comes from. The package was written by ``make handoff`` from that build, and its
manifest is kept as ``runs/handoff_MANIFEST.txt``. The sustained workload at ``ROB_DEPTH`` 24
gives 1.9869 lookups per cycle, 0.0008 under release 1.0's figure (Open items).

Release 1.0 (commit 5c23d44, tag ``v1.0``) was signed off at both levels from one clean build
(``runs/release_1_0.rst``); its RTL has the three faults, and its package is not for
integration.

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
``flow/bled_ipt/pins.tcl`` places them. The spans were read from the abstract LEF of the release
build's package (``bled_ipt.lef``, run ``bled_ipt_release_1_0``); the pin script and the outline
are unchanged, and the ends of the south and north groups read the same in the final database of
run ``bled_ipt_mends_3``. The bank's 385 signal pins are
all on its south edge, on M3 and M5, between 24 and 63 um from its west edge, fixed at their
shapes in ``flow/ipt_bank/pins.txt``, so the bank's abstract is known before its layout is done.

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
propagated in the views. The table gives the insertion delay from the clock pin in ps on the
mended design's top, measured by ``make -C flow clock-report LEVEL=bled_ipt`` without the SDC's
derates (stage ``checks`` of run ``bled_ipt_mends_3``).

=======================================  =======  =======  =======
Insertion (ps)                           SS       TT       FF
=======================================  =======  =======  =======
``clk`` at top registers, mean           578.6    436.9    355.2
``clk`` at top registers, min to max     540-821  406-624  328-513
``clk`` register skew                    280.8    217.9    184.7
``clk`` at the eight bank clock pins     340.6    262.1    216.4
``mgmt_clk`` at registers, mean          257.9    183.4    143.7
Worst slew at a ``clk`` register pin     59.8     54.8     52.6
Worst slew at a ``clk`` buffer input     266.6    258.2    259.9
=======================================  =======  =======  =======

Each bank's clock pin is driven early, by about the bank's own insertion, so that the bank's
registers and the top's meet across the crossbars. Inside the bank the registers are reached
256.6 ps after the clock pin at SS, 196.3 ps at TT and 163.4 ps at FF (the bank's clock report in
the same stage). The bank registers therefore sit 18.6 ps after the top's register mean at SS,
21.5 ps after it at TT and 24.6 ps at FF.

The top's clock-tree stage builds the tree on the finished bank's views and balances it there
(``flow/bled_ipt/post_cts.tcl``, ``clock_balance.tcl``): the bank branch gets delay buffers until
the banks' registers, taken as the clock pin arrival plus the slow view's insertion, lie near the
top's register mean; slow leaves are split; and the branches of the port registers are moved
toward the mean. The one post-route ECO (``flow/bled_ipt/route_eco.tcl``) finds its clock edits
by query on the routed top: it splits every leaf whose register pins are slow, and moves a port
register branch that routing left off the mean by shedding a delay buffer above it, feeding it
from an earlier clock net nearby, or adding a delay behind its leaf buffer, so that the long
clock nets above a branch keep their wires. The port registers are those on the ``func`` mode's
port paths.

Sign-off (run ``bled_ipt_mends_3``) puts every one of the 1,659 port registers on ``clk``
within 39.6 ps of the mean at SS, 36.1 ps at TT and 36.4 ps at FF, against the limit of 50 ps,
and the worst register clock pin at 54.8 ps at TT, against the limit of 60 ps. Inner clock
buffers are driven more slowly: the worst, ``clk_leaf_split_649/A``, sees 266.6 ps at SS, under
the design's 320 ps limit (the SDC sets no separate limit on clock paths). The register skew of
280.8 ps at SS is an open item; which registers make the spread in this build was not traced (in
release 1.0, at 208.3 ps, it was lookup port 0's entry registers spread along the band).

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
``mgmt_clk`` cycles. After a core reset the core takes no request for 32 ``clk`` cycles, so that
an access acknowledged just before the reset is captured on the management side before the read
data can change, and an access waiting at that time completes about three ``mgmt_clk`` cycles
later than it otherwise would. Inside, the only crossing between the clocks is this handshake: request and
acknowledge levels pass two-flop synchronizers, and the held data is sampled only after them.
The SDC bounds every path between the clocks to one core period and removes its hold check. The
crossing entries in ``signoff/bled_ipt.toml`` list the two reset synchronizers, the two handshake
synchronizers and the held data they qualify. The chip needs no constraint of its own between
``clk`` and ``mgmt_clk`` beyond declaring them asynchronous.

Pass-through
------------

The 576-bit bus has two flop stages and no function. In the mended design's build stage 1 stands 8.3
to 10.0 um from the west edge, and stage 2 461.5 to 463.3 um from it, which is 13.8 to 15.6 um
inside the east edge (cell origins, read from the final database of run
``bled_ipt_mends_3``). Each bit runs east on M6 over both bank rows. The value at
``pt_out_data`` is the value at ``pt_in_data`` two ``clk`` edges earlier, with no reset and no
clock gate, so the latency holds through either reset. The bench measures it at exactly 2 cycles
(``FIGURE passthrough_latency``, ``test=passthrough`` in sign-off's bench of run
``bled_ipt_mends_3``). In shift mode both stages are on the top's scan chains.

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
     - 203.0 mW, each bank counted at 20.91 mW
     - ``bled_ipt_mends_3``
   * - Power of a bank alone, its own workload at TT
     - 38.2 mW
     - ``ipt_bank_mends_3``
   * - ``VDD`` drop, top with banks
     - 1.81% (12.7 mV at ``u_bank2``, 287.7, 65.5 um), limit 2.5%
     - ``bled_ipt_mends_3``
   * - ``VSS`` drop, top with banks
     - 1.78% (12.4 mV at ``u_bank2``, 287.5, 65.5 um), limit 2.5%
     - ``bled_ipt_mends_3``
   * - Drop inside a bank, ``VDD`` and ``VSS``
     - 0.28% and 0.20%, limit 0.5%
     - ``ipt_bank_mends_3``

In the top's analysis each bank draws 20.91 mW: six SRAMs at the specification's 3 mW per macro
at full read rate, and 2.91 mW of logic from an earlier bank's power run. The bank's own logic
drew about 3.1 mW on its workload in release 1.0 (38.1 mW, of which about 35.0 mW in its SRAMs;
38.2 mW in all in the mended build), so the top's figure counts each bank about 0.2 to 0.3 mW
low. The drop maps ``runs/bled_ipt_drop_VDD.png`` (run
``bled_ipt_signoff_8``) and ``runs/ipt_bank_drop_VDD.png`` (run ``ipt_bank_signoff_5``), with
their ``VSS`` twins, were drawn on earlier layouts of the same grids.

Cells, scan and clock gating
----------------------------

The audit (``scripts/audit_cells.tcl``), the scan report (``scripts/scan_report.tcl``) and the
gating report (``scripts/gating_report.tcl``) ran on the final databases of both levels in
``make handoff`` of the mended design's build (runs ``bled_ipt_mends_3`` and ``ipt_bank_mends_3``),
and their outputs are in the package.

=======================================  ====================  ====================
Figure                                   Top                   Bank
=======================================  ====================  ====================
Final cells                              44,762 without fill,  17,292 without fill
                                         taps and banks        and taps
Cells outside the approved list          0                     0
SLVT share (limit 28%)                   2.2%                  6.3%
Flops on a scan chain                    7,784 of 7,792        3,428 of 3,428
Chains (length)                          8 of 962 or 963 on    4 of 857
                                         ``clk``, 1 of 86 on
                                         ``mgmt_clk``
Lockup latches                           0                     0
Registers behind a clock gate            6,264 of 7,792        3,218 of 3,428
                                         (80.4%)               (93.9%)
Ungated with an enable, no reason        108 in 19 groups      78 in 31 groups
=======================================  ====================  ====================

The top's 41 scan ports carry 32 bank chains (``scan_in[4b+k]`` to ``u_bankb/scan_in[k]``) and
its own nine. Every chain stays on one clock and within one level, so no lockup latch is needed.
The eight flops off the chains are the stages of the two reset synchronizers and the two
handshake synchronizers, which stay plain flops by design (``test_mode`` bypasses the reset
ones). Every chain's links were traced in the database and match the stitcher's order. Shift
through all 41 chains of the final netlists passes, and a copy with one chain broken fails on
that chain (``make -C flow/bled_ipt scan scan-broken`` in the stage ``checks``); the bank's four
chains pass the same test and its broken copy fails.

Full clock gating is asked for, and the plan sets no share below it. Of the top's 1,528 ungated
registers, 1,152 are the pass-through stages (no valid, so nothing to gate), 8 are synchronizer
stages and 260 load every cycle. Without the pass-through the top is 94.3% gated. The remaining
108 top and 78 bank registers have an enable after synthesis but no gate: the reorder-buffer head
and tail pointers, the update queue and order-ring pointers, the handshake levels and, in the bank, the
relocation engine's step and write registers, the error-injection settings and the clear
address. They are findings, listed by name in the package's gating reports
(``bled_ipt_gating.txt``, ``ipt_bank_gating.txt``) and counted in ``signoff/pending``.

Targets and measured results
----------------------------

Each figure names the run it was measured in. ``bled_ipt_mends_3`` and ``ipt_bank_mends_3``
are the two levels of the mended design's build of record; their own checks ran in its stage
``checks``.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Target
     - Specification
     - Measured, run
   * - Sustained lookups per cycle
     - at least 1.8
     - 1.8679 at ``ROB_DEPTH`` 14 (``FIGURE lookups_per_cycle``, sign-off bench of
       ``bled_ipt_mends_3``); 1.9869 at depth 24 (``tests/rob_sweep``, stage ``checks``),
       0.0008 under release 1.0's 1.9877 (Open items)
   * - Lookup latency without contention
     - at most 12 cycles
     - 11 (sign-off bench of ``bled_ipt_mends_3``)
   * - Pass-through latency
     - exactly 2 cycles
     - 2 (sign-off bench of ``bled_ipt_mends_3``)
   * - Top outline
     - rectangular, 1.5:1
     - 477.09 x 318.06 um (``bled_ipt_mends_3``)
   * - Channels between partitions
     - at most 12 um
     - 11.98 um (``bled_ipt_grt_1``; the floorplan has not changed since)
   * - Setup at 1.0 GHz, SS
     - WNS 0
     - bank +12.7 ps (``ipt_bank_mends_3``); top +9.8 ps (``bled_ipt_mends_3``);
       flat +6.1 ps (stage ``checks``)
   * - Hold, FF
     - WNS 0
     - bank +4.0 ps; top +6.1 ps at FF, +11.6 ps at TT, +22.3 ps at SS
       (``bled_ipt_mends_3``); flat +9.1 ps at FF, +21.4 ps at SS
   * - Port-register skew, SS
     - at most 50 ps
     - bank 24.2 ps; top 39.6 ps (``bled_ipt_mends_3``)
   * - Register clock-pin slew, TT
     - at most 60 ps
     - bank 32.2 ps; top 54.8 ps (``bled_ipt_mends_3``)
   * - Cells outside the list, SLVT share
     - 0, at most 28%
     - 0 and 0; bank 6.3%, top 2.2% (package audits)
   * - Static drop
     - 0.5% bank, 2.5% top
     - bank 0.28% and 0.20%; top 1.81% and 1.78% (``bled_ipt_mends_3``)
   * - Detailed-route violations, top
     - 0
     - 0, and routing, LVS and DRC pass (``bled_ipt_mends_3``)
   * - Full sign-off
     - SIGNOFF PASS
     - bank SIGNOFF PASS (``ipt_bank_mends_3``); top SIGNOFF PASS
       (``bled_ipt_mends_3``)

Known limits of the views
-------------------------

* ``fakeram_256x64`` has only a typical view (0.7 V, 25 C). Timing through it carries a 10%
  derate instead of 5%, and every figure that rests on it is an estimate.
* The views of both levels keep arcs on the scan ports in function. The bank's view is written
  with ``scan_en`` free, and the top's with ``scan_en`` at 0 but without the cut, while the scan
  cells' SI arcs do not depend on ``scan_en``. A chip that reads the views without cutting the
  scan ports will see setup misses on them that do not exist in function.
* A Liberty view leaves out every path inside its level. On the mended design's build, flat
  timing across both levels (``make -C flow flat-timing``, stage ``checks``) read setup 3.7 ps
  worse at SS than the top's sign-off on the bank's views (+6.1 against +9.8 ps) and hold 0.9 ps
  worse at SS (+21.4 against +22.3 ps); at FF flat timing read hold +9.1 ps, where the top's
  sign-off read +8.6 ps in func and +6.1 ps in shift.
* The top's views give ``clk`` a clock-tree path of 517 to 863 ps at SS, 391 to 657 ps at TT and
  317 to 539 ps at FF (``min_clock_tree_path`` and ``max_clock_tree_path`` of the package's
  views).
* ``write_timing_model`` lists ``VDD`` and ``VSS`` as plain input pins. The view check matches
  supplies by name only.
* Each view is written in a session of its own corner, and from the SDC without port drivers,
  since with several corners loaded the fast view took the slow clock-to-output, and a driving
  cell on the clock port is counted into every arc.

Open items
----------

These items of the mended design's build matter most for the chip; ``signoff/pending`` lists
them with their causes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - State
   * - Top register skew and hold buffers
     - Register skew is 280.8 ps at SS (208.3 ps in release 1.0, where lookup port 0's
       reorder-entry registers spread along the band; the spread of the mended build was not
       traced). Clock buffer inputs see up to 266.6 ps of slew at SS (within the design's 320
       ps). 5,597 hold buffers, against the plan's 1,500, most on the pass-through stage 1
       inputs and on scan hops between branches.
   * - Top signal slew
     - No pin over 0.32 ns; the worst is ``pass_repeater_12412/A`` at 299.5 ps at SS
       (``bled_ipt_mends_3``).
   * - Clock gating
     - 108 top and 78 bank registers have an enable but no gate.
   * - Sustained workload at ``ROB_DEPTH`` 24
     - 1.9869 lookups per cycle, 0.0008 under release 1.0's 1.9877: the mended update port ends
       the bench's fill sooner, which moves the workload's start against the ports' alternating
       priority. At ``ROB_DEPTH`` 14, the depth built, the figure is 1.8679 (release 1.0:
       1.868).

Rebuilding
----------

The package builds from a checkout with the installed tools:

.. code-block:: text

   make signoff     # both levels in one pass, their sign-off and the project's own checks
   make handoff     # top's views again, then build/handoff with its MANIFEST

``make bank`` and ``make top`` build a level alone (``make top`` builds the bank first).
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
