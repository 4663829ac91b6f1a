Bank whole sign-off on the new tree and the flavour swaps
=========================================================

The whole command ran at four threads on the bank of run ``ipt_bank_eco_3`` (clear request
register, SLVT tree, ECO with flavour swaps), whose pins the new placement had moved:

.. code-block:: text

   signoff run signoff/ipt_bank.toml -j 4 --record --out build/signoff/ipt_bank_signoff_6

It gave SIGNOFF PASS with 28 checks passed, and renewed ``runs/signoff.csv``. The two slack rows
of ``signoff/pending`` were removed first, since nothing fails under them any more.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1661 s
   PASS  clocks       10 of 10 items passed, 2168 s
   figures: ... die_area_um2=11342 core_area_um2=10421 cell_area_um2=2839 ... setup_slack_ns=0.009887 hold_slack_ns=0.010967
   SIGNOFF PASS ipt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Figure                      ipt_bank_signoff_5          ipt_bank_signoff_6
==========================  ==========================  ==========================
Verdict                     OPEN, 26 passed             PASS, 28 passed
Setup, SS                   -11.4 ps, 9 endpoints       +9.9 ps
Hold, FF                    -0.26 ps, 1 endpoint        +11.0 ps
Clock latency, SS           300 ps                      245 ps
Register skew               60.4 ps                     47.1 ps
Port skew                   (pass)                      25.4 ps
Clock-pin slew, TT          (pass)                      41.5 ps
Cell area                   2,881.6 um2                 2,839 um2
Die area                    11,342 um2                  11,342 um2
Power, workload at TT       37.93 mW                    38.19 mW
==========================  ==========================  ==========================

Because 380 of its 385 pins are not where the top was placed against them, this layout cannot
become the bank of record. ``pins.tcl`` now fixes the pins before placement, and the bank must be
rebuilt from placement and signed off again. That run has not been made.
