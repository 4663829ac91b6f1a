Bank rebuilt with its pins fixed, and two rounds of the post-route ECO
======================================================================

The bank was placed again with every pin at its shape in ``flow/ipt_bank/pins.txt`` (the bank of
record's abstract), so that the top's placement against that abstract stays valid, and taken to
GDS and views with six threads (``make -C flow bank`` after ``clean-bank-place``, commit e2a496e,
merged as 03feeb9). Detailed routing of the finished bank reached zero violations after 55
minutes. The abstract LEF written from the result is identical to the bank of record's.

Round 1 (run ``ipt_bank_eco_5``)
--------------------------------

The finished bank missed setup at SS on the same command payload inputs as before. The repair
stopped short of its margin, and the full new routing took 47 ps back:

.. code-block:: text

   ECO before slow: setup WNS -20.0 ps TNS -123.4 ps, hold WNS 36.2 ps TNS 0.0 ps
   ECO repaired slow: setup WNS -6.0 ps TNS -25.2 ps, hold WNS 36.4 ps TNS 0.0 ps
   ECO after slow: setup WNS -52.7 ps TNS -582.5 ps, hold WNS 37.2 ps TNS 0.0 ps
   ECO swap: pass 0, 127 cells to a faster flavour, 0 undone for hold
   ECO swap after: setup WNS -13.6 ps at SS, hold WNS 8.0 ps at FF
   timing slow: setup WNS -7.8 ps, TNS -15.5 ps; hold WNS 27.9 ps       (corner report)

The two paths left run from ``cmd_payload[24]`` through a hold buffer and an input buffer
(BUFx3, 29.5 fF, 115 ps of slew, 55 ps of wire) into the OA21 and AO21 ahead of
``u_engine.moved_payload[24]`` and ``u_engine.lock_payload[24]``. Neither gate has a faster
flavour in the cell list. Slower flavours on the clock buffers above the capturing leaf were
tried in place and none was kept, because the hold-critical register at FF
(``u_engine.moved_key[18]``, 8.0 ps) sits on the same gated branch.

Round 2 (run ``ipt_bank_eco_6``)
--------------------------------

The same ECO on round 1's result (``make -C flow bank-eco2``) changed 24 cells and routed the bank
again:

.. code-block:: text

   ECO before slow: setup WNS -13.6 ps TNS -27.7 ps, hold WNS 34.3 ps TNS 0.0 ps
   ECO repaired slow: setup WNS 20.1 ps TNS 0.0 ps, hold WNS 25.8 ps TNS 0.0 ps
   ECO after slow: setup WNS -16.7 ps TNS -38.5 ps, hold WNS 35.2 ps TNS 0.0 ps
   ECO swap: pass 0, 20 cells to a faster flavour, 0 undone for hold
   ECO swap: clock leaf clkbuf_3_1_0_u_engine.move_clk BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, setup WNS -1.7 to 0.4 ps, hold WNS 8.8 ps
   ECO swap after: setup WNS 0.4 ps at SS, hold WNS 8.8 ps at FF, 34.6 ps at SS
   timing slow: setup WNS 8.3 ps, TNS 0.0 ps; hold WNS 32.5 ps          (corner report)
   timing fast: setup WNS 74.7 ps, TNS 0.0 ps; hold WNS 12.3 ps

=====================  ===================  ================  ================
Figure                 Finished bank (ECO)  Round 1 (report)  Round 2 (report)
=====================  ===================  ================  ================
Setup, SS              -20.0 ps             -7.8 ps           +8.3 ps
Hold, FF               7.9 ps               11.3 ps           12.3 ps
Register latency, SS   252.8 ps             256.5 ps          259.2 ps
Register skew, SS      29.6 ps              36.9 ps           38.9 ps
Router violations      0                    0                 0
=====================  ===================  ================  ================

The first column is the ECO's own reading of the finished bank (its latency and skew from the
corner report after the tree); the others are the corner reports after each round.

The new routing of a round still moves the long command nets by tens of picoseconds, so the
margin after round 2 is what the swaps and the second routing happened to leave. The cause (input
buffers at the pins driving about 100 um to the engine's multiplexers) stays; registering the
command payload at the pin, as was done for ``clear_start``, would remove it and has not been
done. The top's ECO (``bled_ipt_eco_1``) was run on round 1's views, since round 2 was not ready
when it started; sign-off reads round 2's.
