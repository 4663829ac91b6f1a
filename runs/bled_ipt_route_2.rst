bled_ipt run 9, padded placement, to detailed routing
=====================================================

Run 9 is run 8 (record ``bled_ipt_grt_1``) with one site of padding on each side of every cell
in global and detailed placement, at eight threads, on commit 6ed93e9 and the fixes below.

Placement, clock tree and global route
--------------------------------------

============================================  ===============  ===============
Figure                                        Run 8            Run 9
============================================  ===============  ===============
Densest 10 um bin, global placement           96%              41%
Densest 10 um bin, placed                     91%              54%
Setup after the tree (flow)                   +0.07 ps         +0.11 ps
Hold buffers after the tree                   5,791            5,147
Overflowed edges after 5 / 10 iterations      205 / 66         237 / 52
Overflow after global route                   0 (11 iter.)     0 (12 iter.)
Detailed-route violations, iteration 0        70,721           29,746
Detailed-route violations, iteration 1        53,489           13,034
============================================  ===============  ===============

The repair after global routing stopped on the first try with one buffer that it could not
legalize:

.. code-block:: text

   [INFO DPL-0035]  wire12331
   [ERROR DPL-0036] Detailed placement failed.

The repair had dropped it over the middle of a bank, and the stage's own ``detailed_placement``
calls take no arguments, so its reach was 27 um, less than half a bank. ``fastroute.tcl`` now
gives them the placement stage's reach of 50 um across and 70 um up and down. The config passes
it on as ``LEGALIZE_ARGS``, because the flow clears ``DETAIL_PLACEMENT_ARGS`` before this stage.

The repair after global routing left one setup miss in the flow's estimate, the scan input of a
bank:

.. code-block:: text

       final |       7 |     118 |        0 |      0 |     0 |    +0.0% | -163.313 | ... | u_bank3/scan_in[2]

The bank's view gives that pin 118 ps of setup, the path from its pin to the first flop of
chain 2, and the top's wire from the south scan pins to the south-east bank reaches it with
over 300 ps of slew. The flow leaves ``scan_en`` free, so this path is timed at the functional
clock here. In sign-off's functional mode ``scan_en`` is held at 0, but the bank's view has no
condition on that arc. It stays to be judged by sign-off and flat timing once the top is routed.

Detailed routing
----------------

The router started at 16:09 and had not converged when this record was written, during its
ninth iteration:

=========  ===========  ==========
Iteration  Violations   Minutes
=========  ===========  ==========
0          29,746       21.9
1          13,034       23.8
2          11,412       10.0
3          4,918        12.9
4          3,713        8.8
5          3,229        7.5
6          2,668        7.2
7          2,417        5.6
=========  ===========  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2417.
   Short              304     20    170      4    136      1     21      2     13      0      0
   eolKeepOut         438      0    230      0    281      0    102      0     18      0      3

The remaining violations are still shorts and line-end errors on M2 to M4, now falling by about a
tenth an iteration. The run could not finish before this work landed, so the top has no GDS
yet. Detailed routing is to be run again from this global route, whose inputs are unchanged.
