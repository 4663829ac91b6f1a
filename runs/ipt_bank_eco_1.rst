Bank post-route ECO on the routed bank of commit 9d9da36
========================================================

``make -C flow bank-eco`` (``flow/ipt_bank/eco.tcl``) reads the finished bank with its extracted
parasitics, repairs slew, setup and hold, legalizes only new and resized cells, and routes. The
runs here started from the bank of run ``ipt_bank_signoff_3`` (setup -20.9 ps at SS, hold
-1.4 ps at FF, one register clock pin at 66.7 ps of slew at TT, data slew over 0.32 ns at 1 pin
at SS and 7 at FF). All ran at six threads on a copy of that bank.

Repair
------

A clock leaf whose slowest sink slews more than 62 ps at the slow corner gets a copy of its
buffer, driven from the same parent net and placed among the farther half of its loads. The
worst TT pin's leaf was the only one with more than one load:

.. code-block:: text

   ECO before slow: setup WNS -21.1 ps TNS -178.7 ps, hold WNS 24.8 ps TNS 0.0 ps, 1 slew violations
   ECO before fast: setup WNS 68.3 ps TNS 0.0 ps, hold WNS -1.2 ps TNS -1.3 ps, 7 slew violations
   ECO: clock net clknet_4_0_0_u_table1_read_gate.gated_clk split, 6 of 11 loads to eco_clock_split_1
   [INFO RSZ-0051] Resized 32 instances: 7 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0032] Inserted 19 hold buffers.
   ECO repaired slow: setup WNS 7.9 ps TNS 0.0 ps, hold WNS 28.4 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 94.8 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps, 0 slew violations
   ECO: 49 new or resized cells

The six SRAM clock nets have one load each and slew 65 to 67 ps at the slow corner. They pass
the typical-corner limit of 60 ps in sign-off and were left as they are.

Routing
-------

Three tries with the router's incremental mode failed the same way. With only the 84 changed
nets unrouted, the router ended its first iteration with 736 violations and stopped in the
third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_table0_word1.read_data\[53\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_log.entry_key\[299\]$_DFF_P_/D does not have access point

Neither flop was touched by the ECO. Destroying the wires of every net on those two cells and
routing again ended with the same error on ``_18342_/A``. Running ``pin_access`` over the whole
block first changed nothing: the same two pins failed in the same iteration. Each try cost
about 25 minutes. The same error had stopped the first version of this stage on the bank of
commit 2baed03.

The stage therefore destroys every signal wire and runs global and detailed routing again on
the repaired placement. The router reached zero violations (7,603, 1,320, 916 and down over the
iterations), and the whole stage took 55 minutes. After fresh extraction the repair had not held:

.. code-block:: text

   ECO after slow: setup WNS -17.3 ps TNS -188.7 ps, hold WNS 31.8 ps TNS 0.0 ps, 13 slew violations
   ECO after fast: setup WNS 68.0 ps TNS 0.0 ps, hold WNS 3.4 ps TNS 0.0 ps, 7 slew violations

Sign-off
--------

``signoff run --only slack,clocks,electrical`` on the result, with the bank's configuration
pointed at the ECO's files:

========================  ============================  ==========================
Item                      Before (ipt_bank_signoff_3)   After the ECO
========================  ============================  ==========================
Setup, SS                 -20.9 ps, 22 endpoints        -16.4 ps, 21 endpoints
Output setup, SS          met                           -12.6 ps at ``ans_payload[19]``
Hold, FF                  -1.4 ps, 2 endpoints          +4.0 ps
Clock-pin slew, TT        66.7 ps at one pin            34.2 ps, none over 60
Data slew over 0.32 ns    1 pin SS, 7 pins FF           13 pins SS, 7 pins FF (0.3267 ns)
========================  ============================  ==========================

The ECO closed hold and the clock-pin slew but traded the last setup and slew misses for others,
because a full new routing moves every wire. The failing setup paths are the same as before:
``cmd_payload`` through its port buffer and one OA21 into the engine's ``moved_payload`` and
``lock_payload`` registers, which the move gate clocks 26 to 47 ps before the registers that the
port budget counts from. The slew misses sit on the A1 pins of one high-fanout net's loads.

The bank of record stays the one of commit 9d9da36, on whose views the top was built, and the
ECO stage stays out of the default chain. Closing the bank needs either a working incremental
route (to keep the repair that the estimate showed) or a repair with margin for the change that a
new routing brings, and the early capture of the engine's move registers needs a look at the
tree balance of that gated branch.
