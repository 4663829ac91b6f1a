ipt_bank routed after the input budgets and the shared read gates
=================================================================

The first routed bank missed setup by 146 ps at SS on the clock-gate enables driven from
``cmd_valid``, ``req0_valid``, ``req1_valid`` and ``cfg_valid``, and by up to 19 ps on inputs to
their first registers. The enable of a clock gate is checked against the gate's own clock pin,
which sits near the root, about 160 ps ahead of the registers, and the gate wants about 70 ps of
setup:

.. code-block:: text

   0.7800    1.0872 v input external delay
   0.0686    1.1814 v _24468_/Y (OR3x2_ASAP7_75t_L)
   0.0006    1.1468 ^ u_engine.u_move_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
  -0.0682    1.0485   library setup time
            -0.1458   slack (VIOLATED)

The top drives all four valid signals straight from flops, so they are now budgeted at 500 ps,
which leaves the top 360 ps of wire. The other inputs went from 780 to 760 ps, because the
input check had left out the 5% derate on the bank's 300 ps clock tree. The derivation is in
``constraints/ipt_bank.sdc`` and the plan. In the same run the three equal read registers of
each table (one in each SRAM wrapper, which synthesis had merged) became one gate per table in
``ipt_bank``, the views are written from an SDC without port drivers, the hold margin went from 5
to 15 ps (the last hold repair sees only global-route parasitics), a 10% slew margin was added,
and the outline is fixed at the previous run's, so that the top floorplan stands.

.. code-block:: text

   Bank floorplan: core 2.160 2.160 84.456 128.790, die 0 0 86.616 130.950
   [INFO DRT-0199]   Number of violations = 0.
   clock slow: 3429 register pins, latency min 275.0 mean 295.1 max 316.6 ps, skew 41.7 ps
   timing slow: setup WNS -25.1 ps, TNS -79.2 ps; hold WNS 26.0 ps, TNS 0.0 ps
   timing fast: setup WNS 74.7 ps, TNS 0.0 ps; hold WNS 1.1 ps, TNS 0.0 ps
   scan_shift: 4 passed, 0 failed
   scan_shift: 3 passed, 1 failed        (the run with a broken chain)
   SIGNOFF FAIL ipt_bank (not signed off): 22 passed; failed: structure, slack, clocks, electrical; open: rtl

The ``structure`` failure is only the two pending rows that the new ``[[allow]]`` entries made
empty.

=====================================  ============================  ============================
Sign-off figure                        ipt_bank_signoff_1            ipt_bank_signoff_2
=====================================  ============================  ============================
setup WNS, func, SS                    -145.8 ps, 63 endpoints       -25.1 ps, 80 endpoints
setup WNS, func, TT                    -47.5 ps                      met
hold WNS, FF                           -7.0 ps                       +5.5 ps
worst path                             cmd_valid to a gate enable    compare_key to ans_payload
clock pin slew, TT                     met                           61.4 ps at 7 pins (limit 60)
data slew over 320 ps                  19 pins, SS                   40 (SS), 56 (FF), 10 (TT)
registers not matched to the RTL       513                           261
DRC, router violations                 0, 0                          0, 0
IR drop                                0.25%                         0.22%
mutants caught, all and control        90%, 90%                      86.7%, 85%
=====================================  ============================  ============================

The worst setup paths now run inside the answer stage, from the compare key to the answer
payload, with 25 ps missing at SS. The slew misses are on the scan-enable tree to the flops of
the move log, which the 10% margin did not cover, since the last repair of it sees only the
global route. Both call for a repair on the routed database, with its extracted parasitics.
The 261 unmatched registers come from the SEC-DED column table's ROM, into whose read port
synthesis moved the syndrome register, and from the two register copies that synthesis merged.

Not run here: flat timing with the top, which needs a routed top.
