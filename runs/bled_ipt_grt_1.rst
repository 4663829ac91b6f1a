bled_ipt on the current bank, to a global route without overflow
================================================================

Four runs of the top on the views of the bank from commit 9d9da36 (run ``ipt_bank_route_4``),
each from synthesis or placement, judged at global route. The bank pins move with each bank
netlist, so the floorplan was run again first. Overflow is counted as overflowed edges in the
router's congestion report after 5, 10, 15, 20 and 25 extra iterations. Runs 6 to 7b ran on
commit 0238529 with the changes named below, which landed in commit 4e030c9 with the band of
run 8. Their rows in ``runs.csv`` are ``bled_ipt_grt_1_run6`` to ``bled_ipt_grt_1_run8``.

==========  ===============================================  ==============================
Run         Change                                           Overflowed edges
==========  ===============================================  ==============================
run 6       current bank views, clock rule cleared           246 / 15, stopped
run 7a      scan chains end near their pins                  181 / 62 / 7 / 10 / 14, stopped
run 7b      as 7a, one site of padding at placement          132 / 154 / 17, stopped
run 8       as 7a, band at 21% instead of 25%                205 / 66, then 0 after 11
==========  ===============================================  ==============================

Clock rule
----------

In run 5 (record ``bled_ipt_cts_2``) the router dropped the double-spacing rule from one clock
net a round and started its 30 extra iterations again, more than an hour each. The tree builder
gives that rule to the root net of every gated subtree, 286 nets here. A global route of run 5's
database with the rule cleared from all but the two clock ports' nets showed 292, 26, 6 and 14
overflowed edges after 5 to 20 iterations: the rule was not the cause, but without it the router
ends after one round. ``fastroute.tcl`` now clears it before global routing:

.. code-block:: text

   fastroute: non-default rule cleared from 286 clock nets, kept on clk mgmt_clk

Scan chain ends
---------------

Run 6 missed setup by 135 ps after the clock tree, on one path:

.. code-block:: text

   u_pass_through.pt_out_data[573]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   58.45  728.22 v
   wire6436/Y (BUFx24_ASAP7_75t_SL)                                  36.68  764.90 v
   scan_out[39] (out)                           1738.91 slew        576.13 1341.03 v
   -400.00 1193.00   output external delay
   -148.03   slack (VIOLATED)

The eastern strip of chain 39 ended on a pass-through register at the north-east corner, about
400 um of wire from its pin at the south edge. That path is timed at the functional clock with
the port's 400 ps budget. ``scan_stitch.tcl`` now ends each chain on the flop nearest its
``scan_out`` pin. In run 8 the ends lie 135 to 290 um from the pins (Manhattan distance), and setup after the clock
tree was +0.07 ps in the flow's estimate.

Band height
-----------

Runs 6 and 7a kept the last overflows in the band between x = 150 and 210 um, where the answer
payloads, status and configuration read data of all eight banks meet the register core (nets
``ans_payload``, ``cfg_rdata``, ``sts_data``). After the clock tree and hold repair that part
of the band held about 48% cell area against the band's 25% mean. Padding every cell by one
site in run 7b thinned it, but the overflow then moved over the south banks, where only M6 runs
horizontally, and into the band again by iteration 15.

Run 8 set ``BAND_UTILIZATION`` to 21%. The band grew from 47.8 um to 56.16 um and, with the
ratio of 1.5, the die from 464.56 x 309.69 um to 477.09 x 318.06 um, with end columns of
47.35 um. The channels stay at 11.98 um. The band had no overflow after 10 iterations and the
top none after 11:

.. code-block:: text

   floorplan: cells 4177 um2, die 477.090 x 318.060 um, bank 86.616 x 130.950 um, band 56.160 um, channels 11.976 um, end columns 47.349 um
   [INFO RSZ-0032] Inserted 5791 hold buffers.
   [INFO GRT-0102] Start extra iteration 11/30
   Total         13216975       1654013           12.51%             0 /  0 /  0

==================================  ==============  ==============
Figure                              Run 6           Run 8
==================================  ==============  ==============
Setup after the tree (flow)         -134.8 ps       +0.07 ps
Hold after the tree (flow)          +15.0 ps        +15.0 ps
Setup after global route (flow)     not reached     +0.22 ps
Hold buffers                        4,954           5,791
Overflow after global route         stopped         0
==================================  ==============  ==============

The congestion picture (``bled_ipt_congestion.png``) shows run 8's placement with the overflow
after 5 iterations: one pass-through row over the north-east bank, and the pins of the lookup
port 1 response, update status and scan outputs at the south edge.

Most hold buffers go to the pass-through inputs, as in run ``bled_ipt_cts_1``. Run 8 went on to
detailed routing (record ``bled_ipt_route_1``).
