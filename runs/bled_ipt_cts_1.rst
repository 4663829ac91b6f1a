bled_ipt clock tree and global route, first pass
================================================

The first run of the top past placement, on the views of the bank from the previous routed run
(the same outline, different pin positions) and without scan. It tried the bank clock branch and
showed that the band was too short for the routing.

Clock tree
----------

The eight bank clock pins leave the clock net before CTS (``pre_cts.tcl``). After CTS the
branch from the root buffer is balanced against the register tree with the bank's insertion
delay, 250.0 to 306.6 ps in its slow view, of which we take the mean:

.. code-block:: text

   Bank clock: round 0, bank registers 557.9 ps, top registers 602.6 ps
   Bank clock: round 1, bank registers 583.5 ps, top registers 602.6 ps
   Bank clock: round 2, bank registers 609.2 ps, top registers 602.6 ps
   Bank clock: pin arrivals u_bank5/clk 331.1, u_bank4/clk 331.5, ... u_bank2/clk 330.7

The eight pins lie within 1.3 ps of each other. The top's own insertion is large, about 600 ps
at SS and 330 to 400 ps at FF, because the tree builder put the ungated registers on a tree of
their own with eight levels of BUFx8 and balanced the gated branches against it with delay
buffers. The two kinds of branch scale differently between the corners. At FF the pass-through
stage 1 registers came about 70 ps after the reference register of the port budgets:

.. code-block:: text

   61.1   81.3 ^ clk_registers_delay_0/Y (BUFx4_ASAP7_75t_L)
   27.4  177.9 ^ clkbuf_regs_0_clk/Y (BUFx10_ASAP7_75t_L)
   ...
   62.9  396.1 ^ clkbuf_leaf_8_clk_regs/Y (BUFx10_ASAP7_75t_L)
    0.5  396.7 ^ u_pass_through.stage1[112]$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)

Hold repair then put 4,532 buffers on 738 endpoints, 576 of them the pass-through inputs, and
the setup repair kept working on the scan-enable pins of clock gates (-68 ps), which neither
sign-off mode times because both hold ``scan_en`` constant. The flow's SDC now cuts the test
pins' own paths in its own mode only.

Global route
------------

Global routing ran 30 extra iterations, then dropped the non-default rules of gated clock
nets and started again. We stopped it and routed the placed database with five iterations:

.. code-block:: text

   M2             1221796        297071           24.31%             3 /  0 / 477
   M4             1121492        228719           20.39%             3 /  0 / 733
   M6             1609665        458982           28.51%             3 /  0 / 776
   Total          8815939       1436581           16.30%            11 /  5 / 2017

Of the 2,017 overflows, 1,339 were horizontal in the band (35.4 um at a band utilization of
35%) beside the two lookup front ends, and 498 horizontal over the two centre banks of the
south row. The band's horizontal tracks carry the crossbars, so the band utilization went to
25%, which makes the band 47.8 um. The same placed check on the next run, with scan and the
same bank views, gave:

==============================  ================  ================
Figure                          35% band          25% band
==============================  ================  ================
die                             445.9 x 297.3 um  464.6 x 309.7 um
band                            35.4 um           47.8 um
overflow after five iterations  2,017             438
of which in the band            1,368             53
of which over the south banks   498               382
placed WNS, SS                  not taken         -4.9 ps
==============================  ================  ================

The remaining overflow lies over the centre banks of the south row, where the top has only M6
and M7. Four of the nets in the most boxes (149 each) are pass-through repeater links, and the
rest are the south port buses and their buffers at the foot of the middle channel.

Not run: detailed routing and any timing after CTS on this database, which was given up.
