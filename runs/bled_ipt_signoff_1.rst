bled_ipt sign-off, parts without the layout
===========================================

While the top was being routed, the checks that need no final layout ran on commit 4e030c9, each
part with its own output folder:

.. code-block:: text

   signoff run signoff/bled_ipt.toml --only lock,design,bench,coverage,mutants -j 6
   signoff run signoff/bled_ipt.toml --only size

===========  ======  ==========================================================
Check        Result  Figures
===========  ======  ==========================================================
lock         pass    2 of 2 items
design       pass    14 of 14 items
bench        pass    15 of 15 items, 1.868 lookups a cycle, latency 11 cycles
coverage     pass    951 of 951 lines, 382 of 382 branches
mutants      pass    26 of 30 (86.7%), 20 of 20 in control logic
size         pass    26,522 synthesized cells, the banks not counted
===========  ======  ==========================================================

The four surviving mutants lie in bank modules seen from the top (a lookup counter's byte
increment, the move log's clear, the read pipeline's result valid and the table clear's first
address). The top's bench does not catch them, and they still want better tests. Every other
check needs the routed top and has not run: gatesim, equiv, rtl, structure, crossings, frozen,
placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults and record.
