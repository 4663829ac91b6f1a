bled_ipt run 11 to GDS and its sign-off
=======================================

Run 11 built the top of commit aed1189 from synthesis to GDS at eight threads, on the RTL of
commit e50296d (request level held low during the management reset, bank status bit 3 no
longer registered) and the bank of record's views. It carried every top change of this round:
the spread placement of run 10, the redesigned grid (record ``bled_ipt_grid_1``), the tap tree
(record ``bled_ipt_cts_3``) and the pulled-back M5 strap ends. The die keeps 477.09 x 318.06 um.

Flow
----

The densest 10 um bin after placement held 10.7 signal pins per square micron
(``runs/bled_ipt_pin_density.png``). The tree took 5,818 hold buffers and repair reached
+0.18 ps of setup at the flow's estimate. Global routing ended without overflow after 20 extra
iterations at 1,284 mm. After its repair the flow's estimate was -80.1 ps on four bank scan
inputs, which the flow's SDC times at the functional clock, and hold +15.0 ps.

=========  ==============  ==============
Iteration  Run 10          Run 11
=========  ==============  ==============
0          24,604          24,015
1          7,062           6,965
2          5,373           5,496
3          312             262
4          49              26
5 to 7     24, 24, 16      9, 9, 0
=========  ==============  ==============

Detailed routing finished with no violation after 73 minutes (1,160 mm of wire, 659,345 vias),
with 316 strap ends pulled back before it. The routed picture is ``runs/bled_ipt_route.png``.
The final top has 42,243 cells (fill, taps and the banks not counted), none outside the approved
list, 1.5% SLVT (``make -C flow/bled_ipt audit``).

Sign-off
--------

.. code-block:: text

   signoff run signoff/bled_ipt.toml -j 8 --out build/signoff/bled_ipt_signoff_3 --only
     lock,design,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,
     antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,
     exceptions,levels,goals

Bench, coverage and mutants ran on the same RTL in run ``bled_ipt_fn_3`` (bench and coverage
pass; mutants 25 of 30, then 26 of 30 with the bench check added in commit 5476206, run outside
the repository's build). Rows of ``signoff/pending`` under which nothing failed any more were
removed afterwards.

==============  ===========================================================================
Check           Result
==============  ===========================================================================
routing, lvs    pass: no router violation, no short or open (run 9: 2,589 violations, 73
                shorts)
grid, ir        pass: both rails in one piece, drop 1.81% VDD (12.70 mV) and 1.78% VSS
                (12.49 mV) at ``u_bank2`` with each bank at 20.91 mW (run 9: 8.17%, VSS not
                computed); drop maps ``runs/bled_ipt_drop_VDD.png`` and ``_VSS.png``
gatesim         pass on the synthesized and the final netlist from every start (run 9: five
                runs failed from the third random start)
constrained     pass (run 9: 8 status flops without a clock)
crossings       one new crossing, ``mgmt_rst_n`` into the core's request synchronizer, listed
                since under ``[[crossing]]``; ``--only crossings`` then passes (run
                ``bled_ipt_cross_2``)
power           pass, 202.6 mW on the workload at TT with each bank at 20.91 mW
drc             pass: no marker outside the 17 rules that stock blocks break too (the deck ran on
                308 of the die's 1,536 windows), against 205 markers in run 9
levels          fail: the bank's own run (``ipt_bank_signoff_5``) is OPEN
goals           error on the bench figures, which this run left to run ``bled_ipt_fn_3``; the
                die area goal (at most 152,000 um2) holds at 151,740 um2
slack           setup -74.6 ps at SS, 363 endpoints, TNS -11.85 ns; output setup -77.0 ps (8
                scan outputs); hold -0.30 ps at FF on one reset path
clocks          port skew 85.5 / 65.6 / 56.6 ps at SS / TT / FF (841 / 106 / 7 of 1,632
                registers over 50 ps); register clock-pin slew 85.3 ps at TT, 10 pins over 60
electrical      slew over 0.32 ns on 55 / 31 / 26 pins at SS / TT / FF, worst ``scan_out[32]``
                at 0.94 ns
==============  ===========================================================================

The setup misses are the ones that run 9 showed, in larger numbers: lookup keys into the
reorder buffers' bucket registers (188 endpoints), the schedulers' oldest-entry picks,
configuration acknowledges from the banks into the register core's read data, and bank answers
into clock-gate enables. The tap tree's register skew, about twice the stock tree's, adds to
them, and it fails port skew on routed parasitics where the tree-stage estimate had met it. The
flow's estimate after global routing had missed the routed figure by about 75 ps.

Post-route ECO
--------------

The ECO stage (``flow/bled_ipt/eco.tcl``) read run 11 at -75.7 ps and TNS -12.4 ns at SS, in
step with sign-off, and its repair brought TNS to -0.26 ns (WNS -69.7 ps on the flow-mode scan
paths) with 1,087 new or resized cells and 43 slew misses left. Its incremental detailed route
of 1,244 changed nets was then killed by the kernel for memory (25 GB beside sign-off and the
bank's build):

.. code-block:: text

   Out of memory: Killed process 4477 (openroad.bin) total-vm:26321560kB, anon-rss:25428424kB

So the top of record is the finished top before the ECO, and ``final`` takes it.

Own checks
----------

Scan shift through all 41 chains of the final netlists passes, and the copy with one SI tied low
fails on that chain (33) as it should (``make -C flow/bled_ipt scan scan-broken``). The scan report (``runs/bled_ipt_scan.txt``) counts
7,508 of 7,516 flops on chains, the other eight being synchronizer stages. The clock-gating
report (``runs/bled_ipt_gating.txt``) counts 80.4% of registers behind a gate, 94.8% without the
pass-through stages, and lists 93 enabled registers without a gate as a finding.

Flat timing across both levels (``runs/bled_ipt_flat_timing.txt``) read setup -90.5 ps at SS in
func with 391 endpoints (run 9: -171.4 ps), +12.3 ps at TT and +73.3 ps at FF, and hold -0.3 ps
at FF on the same reset path that sign-off names. Shift mode meets setup at every corner.

.. code-block:: text

   SIGNOFF FAIL bled_ipt (not signed off): 13 passed; failed: gatesim, crossings, grid, routing,
   ir, drc, lvs, slack, electrical, constrained, levels, goals; open: clocks; not applicable:
   antenna; not run: bench, coverage, mutants, frozen, rebuilt, faults, record

gatesim, grid, routing, ir, drc, lvs and constrained failed only on their ``signoff/pending``
rows of run 9, under which nothing fails any more. The run took 43 minutes at eight jobs.

