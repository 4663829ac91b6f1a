Top whole sign-off after the third ECO round
============================================

The whole command ran at twelve threads on run 11 after three rounds of its post-route ECO
(``bled_ipt_eco_1`` to ``bled_ipt_eco_3``, the last with its flavour swaps and slew swaps), with
the bank of record (``ipt_bank_signoff_7``) and ``signoff/pending`` as it stood after the first
round:

.. code-block:: text

   signoff run signoff/bled_ipt.toml -j 12 --out build/signoff/bled_ipt_signoff_6
   PASS  crossings    9 of 9 items passed
   FAIL  electrical   11 of 15 items passed
         fail slew/func/SS: 1 pins over; worst pass_repeater_13204/A 0.3301 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst pass_repeater_13204/A 0.3301 ns (at most 0.32)
   FAIL  slack        35 of 38 items passed
         fail setup/func/SS: -0.017214 ns (at least 0), upd_cmd_data[30] to u_update.port_key[30]$_DFF_P_/D; 4 of 17302 endpoints miss, by 0.04269 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   FAIL  record       19 of 21 items passed
   SIGNOFF FAIL bled_ipt (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

It took 35 minutes. Besides the misses above, ``slack`` and ``electrical`` failed their pending
rows for hold at FF and TT and for slew at TT and FF, under which nothing fails any more; the
rows are removed. ``record`` failed because setup and hold moved by more than 2% of the period
from ``runs/signoff.csv``, which was renewed by ``signoff run --only slack --record`` on the same
layout (run ``bled_ipt_record_6``).

=================================  =======================  =======================
Figure                             ``bled_ipt_signoff_4``   ``bled_ipt_signoff_6``
=================================  =======================  =======================
Verdict                            FAIL, 26 passed          FAIL, 27 passed
Setup, SS                          -51.2 ps, 77 endpoints   -17.2 ps, 4 endpoints
Setup, TT / FF                     pass                     +69.4 ps / +118.0 ps
Hold, SS / TT / FF                 +4.6 / -6.0 / -15.0 ps   +21.9 / +19.5 / +13.1 ps
Slew, SS / TT / FF                 12 / 2 / 2 pins          1 / 0 / 0 pins
Port skew, SS / TT / FF            34.2 / 32.2 / 29.9 ps    27.8 / 24.2 / 23.4 ps
Register clock-pin slew, TT        51.6 ps                  50.3 ps
Register skew (sign-off figure)    229.5 ps                 271.6 ps
Static drop VDD / VSS              1.81% / 1.79%            1.81% / 1.79%
Power, workload at TT              203.2 mW                 203.3 mW
Placed cells (fill excluded)       (not read)               43,921
Crossings                          fail (32 unlisted)       pass
=================================  =======================  =======================

The four setup misses are the ``upd_cmd_data`` inputs into ``u_update.port_key`` bits 30, 19,
8 and 4 (-17.2, -14.3, -9.9 and -1.3 ps): about 500 ps of repeaters from the pins on the south edge to
the update unit, after the port budget's 400 ps. The leaf buffers that clock those registers
are on their slowest flavour, the data path's buffers on their fastest. The slew miss is the
input of a pass-through repeater whose driver is on the fastest flavour of the list. Either fix
(a clock delay ahead of the update port gate, a stronger driver or a buffer on the repeater's
feed) adds or resizes a cell and needs another routing of every wire, about 80 minutes, which
this session did not have left.
