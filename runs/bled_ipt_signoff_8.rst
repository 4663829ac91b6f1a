Top whole sign-off after the fourth ECO round
=============================================

Two runs of the whole command at twelve threads on run 11 after four rounds of its post-route
ECO (``bled_ipt_eco_1`` to ``bled_ipt_eco_4``, commit aaccdea), with the bank of record
(``ipt_bank_signoff_7``).

``bled_ipt_signoff_7`` (``signoff run signoff/bled_ipt.toml -j 12 --record``, 34 minutes) ran with
``signoff/pending`` as it stood after the third round. Every item of ``slack`` and
``electrical`` passed, and both checks failed only on their pending rows, under which nothing
failed any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*/SS: nothing fails under the pending row bled_ipt:electrical:slew/*/SS: remove the row
   FAIL  slack        36 of 37 items passed
         fail pending/setup/func/SS: nothing fails under the pending row bled_ipt:slack:setup/func/SS: remove the row
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bled_ipt (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The two rows were removed, and with them the flat-timing row (flat timing is met, see below).
``bled_ipt_signoff_8`` (``signoff run signoff/bled_ipt.toml -j 12``, 32 minutes) then ran on the
same layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 21 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  crossings    9 of 9 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 175 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        36 of 36 items passed, 176 s
   PASS  corners      11 of 11 items passed, 176 s
   PASS  grid         7 of 7 items passed, 244 s
   PASS  lvs          7 of 7 items passed, 422 s
   PASS  bench        16 of 16 items passed, 531 s
   PASS  exceptions   3 of 3 items passed, 956 s
   PASS  constrained  19 of 19 items passed, 959 s
   PASS  clocks       16 of 16 items passed, 959 s
   PASS  sdc          21 of 21 items passed, 960 s
   PASS  coverage     3 of 3 items passed, 965 s
   PASS  power        4 of 4 items passed, 972 s
   PASS  macros       7 of 7 items passed, 1020 s
   PASS  rtl          7 of 7 items passed, 1076 s
   PASS  gatesim      24 of 24 items passed, 1217 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1414 s
   PASS  mutants      2 of 2 items passed, 1750 s
   PASS  drc          3 of 3 items passed, 1934 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bled_ipt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=================================  =========================  ==========================================
Figure                             ``bled_ipt_signoff_6``     ``bled_ipt_signoff_8``
=================================  =========================  ==========================================
Verdict                            FAIL, 27 passed            PASS, 30 passed
Setup, SS                          -17.2 ps, 4 endpoints      +2.2 ps
Setup, TT / FF                     +69.4 ps / +118.0 ps       +86.2 ps / +131.1 ps
Hold, SS / TT / FF                 +21.9 / +19.5 / +13.1 ps   +21.9 / +18.3 / +8.5 ps
Slew, SS / TT / FF                 1 / 0 / 0 pins             0 / 0 / 0 pins (worst 316.8 ps at SS)
Port skew, SS / TT / FF            27.8 / 24.2 / 23.4 ps      28.1 / 23.9 / 21.6 ps
Register clock-pin slew, TT        50.3 ps                    50.3 ps
Static drop VDD / VSS              1.81% / 1.79%              1.81% / 1.78%
Power, workload at TT              203.3 mW                   203.4 mW
Placed cells (fill excluded)       43,921                     43,932
=================================  =========================  ==========================================

The worst setup path is still ``upd_cmd_data[30]`` into ``u_update.port_key[30]``, now met by
2.2 ps with the update port's input registers clocked about 24 ps later at SS; the worst hold path
at FF is a scan hop into ``u_update.port_key[20]`` (+8.5 ps). Flat timing across both levels on
this layout (``make -C flow flat-timing``, ``runs/bled_ipt_flat_timing.txt``) is met in both modes
at every corner: setup +0.5 / +78.6 / +120.8 ps at SS / TT / FF, hold +21.9 / +18.3 / +6.0 ps.
``mutants`` passes with the same four survivors as before, listed in the plan. The drop maps
were drawn again from this run (``make -C flow/bled_ipt drop-maps``).
