ipt_bank with the RTL's registers kept through synthesis
========================================================

Sign-off's ``rtl`` check had left 261 of 3,427 registers unproved on the bank of run
``ipt_bank_route_3``. Ten RTL registers had no partner in the netlist and twelve netlist
registers none in the RTL:

.. code-block:: text

   note: 14 registers of the RTL have no partner: ans_status[0], u_config.u_uncorrectable_counter.amount[2], u_engine.hand_from_move, ...
   note: 12 registers of the final netlist have no partner: ..., u_pipeline.g_syndrome[0].u_syndrome.data_error, ...

There were two causes. The SEC-DED column table (``DATA_COLUMNS[syndrome]``) becomes a ROM in
synthesis, and the memory mapper folded the ``row_syndrome`` register into the ROM's read port,
which left a ``data_error`` flop behind the table that the RTL does not have. Every register fed
from it (the answer status and the error counters' amounts) then differed from the RTL. Yosys's
``-nordff`` keeps the register where the RTL has it. The other cause was ``opt_merge``, which
folded the two deliberate register copies (``hand_from_move`` into ``do_continue``,
``clear_data`` into ``clear_busy``) into their originals, so their timing purpose was lost as
well. ``flow/ipt_bank/synth_keep.tcl`` sets keep on both flops of each pair before synthesis
and stops synthesis if a name no longer matches. Area at synthesis grew from 6,435.5 to
6,446.5 um2, and the rows came to 52.2% in the fixed outline.

.. code-block:: text

   Bank floorplan: fixed core width 82.296 um, rows at 52.2%
   clock slow: 3427 register pins, latency min 275.7 mean 314.8 max 342.9 ps, skew 67.2 ps
   timing slow: setup WNS -42.9 ps, TNS -3223.6 ps; hold WNS 31.9 ps, TNS 0.0 ps
   timing fast: setup WNS 53.5 ps, TNS 0.0 ps; hold WNS 6.4 ps, TNS 0.0 ps
   scan_shift: 4 passed, 0 failed
   AUDIT PASS  (SLVT 295 = 1.6%)

The flow's own corner report reads the SDC before the parasitics, and sign-off read the same
database 22 ps better (below). The worst paths in both run from ``cmd_payload`` into the
engine's move and lock registers.

=====================================  ====================  ====================
Sign-off figure                        ipt_bank_signoff_2    ipt_bank_signoff_3
=====================================  ====================  ====================
registers not matched to the RTL       261                   0 (rtl passes)
setup WNS, func, SS                    -25.1 ps, 80 ends     -20.9 ps, 22 ends
hold WNS, FF                           +5.5 ps               -1.4 ps, 2 ends
clock pin slew, TT                     61.4 ps, 7 pins       66.7 ps, 1 pin
data slew over 320 ps, SS / FF         40 / 56 pins          1 / 7 pins
=====================================  ====================  ====================

The whole run (``signoff run signoff/ipt_bank.toml``) ended in SIGNOFF FAIL with 24 checks
passed: bench, coverage (100% of lines and branches), mutants (86.7% and 85%), gatesim, equiv,
rtl, structure, crossings, routing, DRC, LVS, power, IR drop (0.23%) among them. Slack, clocks
and electrical failed with the figures in the table. The pending rows for them were written
while the run was going, after it had read the list, so the run shows them as failures, not
as open items.

The top has not been run on this bank yet. Its pins moved with the new netlist, as they did
between the earlier runs, so the top floorplan is redone from the new abstract.
