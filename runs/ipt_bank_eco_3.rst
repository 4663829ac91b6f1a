Bank to GDS on the new tree, flavour swaps after the ECO, and the bank's pins
=============================================================================

The bank ran from synthesis to its views (``make -C flow bank``, six threads) with the clear
request register and the SLVT tree of run ``ipt_bank_cts_5``. Global routing had no overflow,
and detailed routing reached zero violations after 57 minutes. The finished bank missed setup
at SS on the command payload inputs into the engine's move and lock registers:

.. code-block:: text

   ECO before slow: setup WNS -28.0 ps TNS -546.2 ps, hold WNS 39.6 ps TNS 0.0 ps, 4 slew violations
   ECO before fast: setup WNS 63.3 ps TNS 0.0 ps, hold WNS 9.8 ps TNS 0.0 ps, 4 slew violations

    760.00 1023.11 ^ input external delay
     39.28 1070.22 ^ input110/Y (BUFx3_ASAP7_75t_L)         32 fF, 145 ps slew
    136.90 1207.12 ^ _16047_/Y (OA21x2_ASAP7_75t_R)
           1233.27 ^ u_engine.moved_payload[17]$_DFF_P_/CLK
    -28.15   slack (VIOLATED)

The registers were clocked where they should be (30 ps before the reference, which is the 10%
of derate between its late and their early arrival). The input buffer drives about 100 um of
wire to the move and hand multiplexers, and the slow edge doubles the multiplexer's delay.

New routing gives back the repair
---------------------------------

The ECO repaired setup to its 20 ps margin, but routing every signal wire again took the same
paths back to -14.6 ps:

.. code-block:: text

   ECO repaired slow: setup WNS 20.0 ps TNS 0.0 ps, hold WNS 35.6 ps TNS 0.0 ps, 0 slew violations
   ECO after slow: setup WNS -14.6 ps TNS -73.4 ps, hold WNS 37.6 ps TNS 0.0 ps, 0 slew violations

    760.00 1023.53 ^ input external delay
     76.10 1105.93 ^ hold3107/Y (BUFx2_ASAP7_75t_R)         19 fF, 154 ps slew
     88.10 1194.04 ^ _16178_/Y (OA21x2_ASAP7_75t_R)
    -15.08   slack (VIOLATED)

A hold buffer had become the driver of the long net. Another round of repair would need
another full routing, with the same risk. A new step (``eco_swap.tcl``) therefore works on the
routed result without moving a wire. Every cell on a path below 12 ps of setup slack at SS goes
one flavour faster where the cell list allows it, and a swap that takes hold below 8 ps is
undone. Where the data path has no faster cell left, the leaf buffer of the capturing register
goes one flavour slower, kept only if the worst setup slack improves and hold keeps its margin.

.. code-block:: text

   ECO swap before: setup WNS -15.1 ps at SS, hold WNS 11.0 ps at FF, 37.9 ps at SS
   ECO swap: pass 0, 118 cells to a faster flavour, 0 undone for hold
   ECO swap: clock leaf clkbuf_3_7_0_u_engine.move_clk BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, setup WNS -4.2 to 0.8 ps, hold WNS 11.0 ps
   ECO swap: clock leaf clkbuf_3_7_0_u_engine.move_clk BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R, setup WNS 0.8 to 3.6 ps, hold WNS 11.0 ps
   ECO swap: clock leaf clkbuf_3_7__f_u_engine.hand_clk BUFx10_ASAP7_75t_SL to BUFx10_ASAP7_75t_L, setup WNS 3.6 to 7.8 ps, hold WNS 11.0 ps
   ECO swap: clock leaf clkbuf_3_7__f_u_engine.hand_clk BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_R, setup WNS 7.8 to 8.5 ps, hold WNS 11.0 ps
   ECO swap: clock leaf clkbuf_3_5_0_u_engine.move_clk BUFx8_ASAP7_75t_SL to BUFx8_ASAP7_75t_L, setup WNS 8.5 to 9.5 ps, hold WNS 11.0 ps
   ECO swap after: setup WNS 9.5 ps at SS, hold WNS 11.0 ps at FF, 26.9 ps at SS

``signoff run --only slack,clocks,electrical`` on that result read setup +9.9 ps at SS and hold
+11.0 ps at FF, with clocks and electrical passing.

Pins
----

That layout had moved the bank's pins. The pin placer follows the cell placement, and the new
placement put 380 of the 385 pins elsewhere on the south edge (median 5.0 um, worst 17.3 um at
``ans_payload[21]``, 125 of them on the other layer), while the top is placed against the
abstract of the bank of record. ``flow/ipt_bank/pin_table.tcl`` wrote that abstract's pins into
``flow/ipt_bank/pins.txt``.

A first cure put the pins back in the ECO and reconnected each moved net, so that the
incremental global route took it up (run ``ipt_bank_eco_4``, on the same finished bank). The
repair reached its margins, but the router, with the port cells still placed for the old pins,
stalled:

.. code-block:: text

   ECO: 380 of 385 pins moved back to pins.txt
   ECO repaired slow: setup WNS 20.0 ps TNS 0.0 ps, hold WNS 35.6 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 92.9 ps TNS 0.0 ps, hold WNS 11.8 ps TNS 0.0 ps, 0 slew violations
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 35.

It was stopped there after 70 minutes. Instead, ``pins.tcl`` now places and fixes every pin at
its shape in ``pins.txt`` before the pin placer runs, which then places none, and the ECO stops
with an error on a bank whose pins differ from the table. On this run's placement the pin step
alone gave all 385 pins at their shapes, and the ECO stopped as it should:

.. code-block:: text

   Bank pins: 385 fixed from pins.txt
   [INFO PPL-0002] Number of I/O             0
   Error: eco.tcl, 119 ECO: 380 of 385 pins differ from pins.txt ({ans_index[0]} {ans_index[1]} {ans_index[2]} ...), rebuild from placement: make -C flow clean-bank-place bank

The bank has not yet been rebuilt from placement with the fixed pins, so no layout with both the
new tree and the pins of record exists. The layout of this record (pins moved) passed the whole
sign-off (run ``ipt_bank_signoff_6``).

=====================  ===================  ==================  ====================
Figure (flow mode)     finished bank        ECO, new routing    flavour swaps
=====================  ===================  ==================  ====================
setup WNS / TNS, SS    -28.0 / -546.2 ps    -14.6 / -73.4 ps    +9.5 / 0 ps
hold WNS, FF           9.8 ps               10.6 ps             11.0 ps
router violations      0                    0                   0 (no new routing)
=====================  ===================  ==================  ====================
