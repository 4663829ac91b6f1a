Bank whole sign-off of the bank of record
=========================================

The whole command ran at seven threads on the bank rebuilt with its pins fixed, after the second
ECO round (run ``ipt_bank_eco_6``, see ``runs/ipt_bank_eco_5.rst``), with ``signoff/pending``
cleared of the two slack rows first:

.. code-block:: text

   signoff run signoff/ipt_bank.toml -j 7 --record
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: ... synth_cells=14940 die_area_um2=11342 cell_area_um2=2823.7 power_mw=38.111 setup_slack_ns=0.001159 hold_slack_ns=0.009052
   SIGNOFF PASS ipt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 31 minutes and renewed ``runs/signoff.csv``. Its reports are kept as
``build/signoff/ipt_bank_signoff_7`` beside ``build/signoff/ipt_bank``, which the top's
``levels`` check reads.

==========================  ==========================  ==========================
Figure                      ipt_bank_signoff_5          ipt_bank_signoff_7
==========================  ==========================  ==========================
Verdict                     OPEN, 26 passed             PASS, 28 passed
Setup, SS                   -11.4 ps, 9 endpoints       +1.2 ps (cmd_key[39])
Hold, FF                    -0.26 ps, 1 endpoint        +9.1 ps
Clock latency, SS           300 ps                      241 ps
Register skew, SS           60.4 ps                     34.7 ps
Port skew, SS               (pass)                      16.4 ps
Clock-pin slew, TT          (pass)                      43.5 ps
Static drop VDD / VSS       0.23% / 0.20%               0.23% / 0.22%
Cell area                   2,881.6 um2                 2,823.7 um2
Power, workload at TT       37.93 mW                    38.11 mW
==========================  ==========================  ==========================

The setup margin at SS is 1.2 ps, on a command key input into the engine's move registers, the
same class of path that each ECO round's routing moved. Flat timing at the top (hold inside a
block read 4 to 6 ps worse there than alone on another design) is the next place to watch it.
