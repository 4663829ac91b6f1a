bled_ipt run 10: placement spread in the band, routing nearly converges
=======================================================================

Run 10 placed, built the tree for, and routed the top of commit 0e16a62 on the RTL and bank
views of commit e2dbbdc, at eight threads. It tested the placement change for the three
crossbar spots where run 9's router had stopped (records ``bled_ipt_route_3`` and
``bled_ipt_route_4``). The clock tree and grid were still run 9's.

Placement
---------

Run 9's densest 10 um bins held 19.6 signal pins per square micron (AO32, AO221 and AO222 read
multiplexers of the reorder buffers, OR4 and AND3). The global placer ignores per-master
padding (``set_placement_padding -masters``), and a run with four sites of padding on those
masters gave the same placement. We compared global placements from run 9's pin placement,
each about 35 s (``scripts/pin_density.tcl``, before legalization):

=====================================  ======================  ==============
Global placement                       Densest bin, pins/um2   Wire length
=====================================  ======================  ==============
Run 9 (one site a side, overflow 10%)  18.6                    750,559 um
Four sites on the mux masters          18.6                    750,559 um
Two sites a side                       14.3                    772,014 um
Overflow target 5%                     11.7                    765,105 um
Overflow target 3%                     10.4                    766,239 um
Two sites a side, overflow 5%          9.4                     787,411 um
=====================================  ======================  ==============

The last was taken. Two other changes failed and were left out. Timing-driven placement, with
the port buffers held by ``dont_touch``, stopped at once:

.. code-block:: text

   [ERROR RSZ-3006] Failed to insert buffer before loads for net _11283_

A fence for the register port's buffers at the north end of the middle channel made the global
placer run away (the fence group stayed at 0.81 overflow, and the band's penalty rose to 1e32
after 4,250 iterations). The buffers are instead moved to the channel end after global
placement, as the output buffers already were (``channels.tcl``: 247 port buffers). After
legalization the densest bin is at 10.5 pins per square micron and 30% cell area
(``runs/bled_ipt_pin_density.png``, ``make -C flow/bled_ipt pin-density``).

Tree and global route
---------------------

The tree took 5,275 hold buffers (run 9: 5,147). Global routing needed 25 of its extra
iterations (run 9: 12) and ended with no overflow at 1,266 mm of wire (run 9: 1,096 mm), the
price of the spread. After the repair at global route the flow's estimate was -65.8 ps at one
bank scan input, which the flow's SDC times at the functional clock, and hold +15.0 ps at its
margin. 41,037 cells were placed (run 9: 38,806).

Detailed routing
----------------

=========  ==============  ==============  ==========
Iteration  Run 9           Run 10          Minutes
=========  ==============  ==============  ==========
0          29,583          24,604          26.7
1          12,576          7,062           26.5
2          11,484          5,373           9.4
3          4,664           312             4.3
4          3,394           49              1
5          2,589 (stop)    24              1
6 to 33                    16 to 25        about 1 to 4 each
=========  ==============  ==============  ==========

The spots in the band are gone. From iteration 7 on, 16 violations stayed, all metal spacing
on M5 between wires leaving the south banks' pins and the ends of the band's M5 supply straps at
the banks' top edge, for example:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:net4598
       bbox = (180.6960, 131.0460) - (180.7200, 131.0750) on Layer M5

The run was stopped after iteration 33 (89 minutes of routing), because it had stopped
improving and the next run carried the redesigned grid and tree. Its fix, in
``edge_straps.tcl`` (commit aed1189), pulls each band M5 strap end that lies within 0.2 um of
a bank edge back by 0.3 um where no M5 via stands in that span (159 ends on run 10's grid, 316
on run 11's). The power grid check of run 10's placed grid passed on VDD with the ends pulled
back, and its VSS failed as before on the south-edge rail of the old grid.

Not done
--------

Run 10 did not reach the final stage, sign-off or flat timing.
