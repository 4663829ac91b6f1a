Top whole sign-off after the post-route ECO
===========================================

The whole command ran at twelve threads on run 11 after its post-route ECO (``bled_ipt_eco_1``),
with the bank of record (``ipt_bank_signoff_7``) and ``signoff/pending`` set to the ECO's own
readings first:

.. code-block:: text

   signoff run signoff/bled_ipt.toml -j 12 --record --out build/signoff/bled_ipt_signoff_4
   PASS  clocks       16 of 16 items passed
   FAIL  crossings    7 of 8 items passed
         fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_bank7.scan_in[3] (clk)
   OPEN  electrical   7 of 13 items passed
   FAIL  slack        31 of 36 items passed
         fail hold/func/TT: -0.006008 ns (at least 0), u_lookup0.g_entry[8].key[27]$_DFF_P_/QN to u_lookup0.g_entry[8].key[44]$_DFF_P_/SI
         fail setup/func/SS: -0.051245 ns (at least 0), u_lookup0.g_entry[9].bank[1]$_DFF_P_/QN to u_scheduler0.oldest_bank[6]$_SDFF_PP0_/D; 77 of 17302 endpoints miss, by 1.044 ns in all
         fail hold/func/FF: -0.014979 ns (at least 0), u_lookup0.g_entry[8].key[27]$_DFF_P_/QN to u_lookup0.g_entry[8].key[44]$_DFF_P_/SI; 4 of 17251 endpoints miss
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL bled_ipt (not signed off): 26 passed; failed: crossings, slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

It took 35 minutes and renewed the top's rows of ``runs/signoff.csv``.

Crossings: func's new false path from the scan inputs makes them asynchronous inputs, so their
paths into the banks' ``scan_in`` pins need an entry. It is listed since (scheme ``other``, func
only, on the scan isolation proof), and ``signoff run --only crossings`` then passes (run
``bled_ipt_cross_3``). The TT hold miss had no pending row, since the ECO reads only SS and FF.

=================================  =======================  =======================
Figure                             ``bled_ipt_signoff_3``   ``bled_ipt_signoff_4``
=================================  =======================  =======================
Verdict                            FAIL, 13 passed          FAIL, 26 passed
Setup, SS                          -74.6 ps, 363 endpoints  -51.2 ps, 77 endpoints
Output setup, SS                   -77.0 ps (scan outputs)  pass
Hold, FF / TT                      -0.30 ps / pass          -15.0 ps / -6.0 ps
Slew, SS / TT / FF                 55 / 31 / 26 pins        12 / 2 / 2 pins
Port skew, SS / TT / FF            85.5 / 65.6 / 56.6 ps    34.2 / 32.2 / 29.9 ps
Register clock-pin slew, TT        85.3 ps, 10 pins over    51.6 ps
Static drop VDD / VSS              1.81% / 1.78%            1.81% / 1.79%
Power, workload at TT              202.6 mW                 203.2 mW
Levels                             fail (bank open)         pass
=================================  =======================  =======================

Drop maps of this run are ``runs/bled_ipt_drop_VDD.png`` and ``runs/bled_ipt_drop_VSS.png``.
What stays open is the data path after the new routing: setup on the schedulers' picks and
neighbouring func paths, hold on three scan hops whose clock leaves the ECO split, and slew on a
pass-through repeater fed across a bank. The next step is a second round of the top's ECO on this
result, with the hold margin on scan hops and a buffer for the repeater's feed placed in the
channel.
