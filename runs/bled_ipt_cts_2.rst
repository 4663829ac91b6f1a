bled_ipt with scan, on the routed bank's views, to global route
===============================================================

Three runs of the top from the placement of the 25% band, with scan inserted (eight ``clk``
chains of 928 or 929 flops and one ``mgmt_clk`` chain of 86) and the views of the routed bank
(run ``ipt_bank_route_3``). Each was judged at global route and the next one changed what the
congestion map showed.

Clock tree and repair
---------------------

The bank branch balanced in three rounds, and the repair after the tree met setup in the flow's
own estimate:

.. code-block:: text

   Bank clock: insertion 238.8 to 291.3 ps in the slow view, 265.1 ps taken
   Bank clock: round 2, bank registers 603.9 ps, top registers 596.9 ps
   [INFO RSZ-0094] Found 331 endpoints with setup violations.
       final |      10 |     302 |       60 |      2 |    23 |    +0.0% |    0.350 | ...
   [INFO RSZ-0046] Found 1248 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5760 hold buffers.

Most hold buffers again went to the pass-through inputs and to scan inputs, for the reasons
given in run ``bled_ipt_cts_1``.

Global route
------------

=======  ==================================  =====================================
Run      Change                              Overflow after 5 / 10 / 15 iterations
=======  ==================================  =====================================
3        band at 25%, density 0.45           1,308 / 896 / 623
4        placement density 0.35              961 / 465 / 350
5        own layer adjustments               92 / 46 / 15
=======  ==================================  =====================================

In run 3 the overflow stayed horizontal in the band, 589 of 623 after 15 iterations, at the
reorder buffers of port 0 and the register core (x 175 to 200 um). The nets there are the
answer payloads and configuration read data of all eight banks. The placer had packed the band's
logic into its middle 60%, so run 4 lowered the density to 0.35, which spread
it over about 75% of the band. Run 5 kept the stock 25% reduction on the pin layers M2 and M3
and gave M4 and M5 15% and M6 and M7 10%, set just before global routing, because the floorplan
stores the stock adjustments and a FASTROUTE_TCL set later had no effect (run 5's first try
showed the same 961 overflows as run 4).

.. code-block:: text

   M4         Horizontal    1923761       1584879          17.62%
   M6         Horizontal    2576211       2135938          17.09%
   M7         Vertical      3923898       3482168          11.26%

Run 5 came down to 5 overflows after 25 iterations, then the router dropped the non-default
rule of the root clock net and started its iterations again (35, 46, 15, 13, then 5 after 25).
It then dropped the rule of a gated clock net of the register core and started a third round,
where we stopped it. The last five overflows are all horizontal in the band between x = 184 and
209 um, where the answer payloads, status and configuration read data of all eight banks meet
the gather logic, the reorder buffers of port 0 and the register core. A parallel try with 10%
on M4 and M5 and 5% on M6 and M7 did worse (281 and 178 after 5 and 10) and was stopped.
Detailed routing has not started, because global routing has not reached zero overflow.

``runs/bled_ipt_congestion.png`` shows run 4's overflow after 15 iterations (magenta) over
its placement, the same placement that run 5 routed. The next step is to spread the cells of
that part of the band (a lower density or padding for its cells) rather than to give the
router more tracks.

Not run: detailed routing, GDS, hand-off views, sign-off of the layout and flat timing of the
top. The function checks of the top ran on the RTL at commit 18d55ca and passed (lock, design,
bench, coverage with 100% of lines and branches, mutants with 26 of 30 and 20 of 20).
