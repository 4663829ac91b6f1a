ipt_bank detailed route with abutted macros (stopped)
=====================================================

The first full run on the current RTL (3,429 flops) placed, built its tree and routed globally
without overflow, then stalled in detailed routing after eight iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7835.
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 14.
   violation type: Metal Spacing
        srcs: inst:u_table0_word1.u_macro net:u_table0_word2.macro_out\[0\]
        bbox = (18.8560, 86.1600) - (18.8800, 86.2080) on Layer M4

Four of the markers stood where two macros of a column meet, one at each joint. The lowest pin
of a macro (``rd_out[0]``) lies 48 nm above its lower edge, and the macro below, abutted, puts
its obstruction right at that edge, so no M4 access to the pin keeps its spacing. No router
setting mends that.

Fix: the macros of a column stand 0.192 um apart (four M4 tracks, so the pins stay on
track), which makes the core 0.27 um taller (one row).

======================================  ===============
Figure                                  this run
======================================  ===============
cells after synthesis                   14,963
placed WNS / TNS, SS, ideal clock       -18.7 / -301.8 ps
register skew SS / FF after the tree    40.7 / 23.9 ps
setup WNS SS after the tree             -111.9 ps (clock-gate enables from inputs)
hold buffers                            578
global route overflow                   0 (218,703 um)
detailed route violations               14 after 8 iterations
======================================  ===============
