bled_ipt run 8, detailed routing stopped
========================================

Run 8 (record ``bled_ipt_grt_1``) went from a global route without overflow to detailed routing
at six threads. Each of the router's first two iterations took 44 minutes, and the violations
fell by a quarter:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70721.
   Short                0   8329    547   4745    110   3863    126   1168     25    486     16     60
   eolKeepOut           0  10990      0   5594      0   8261      0   2578      0    692      0     89
   [INFO DRT-0199]   Number of violations = 53489.

The bank, with a third of the cells, had 7,603 after its first iteration and 1,320 after its
second. At that rate the top would not have finished in the session, so it was stopped in the
third iteration.

Cause
-----

The violations are shorts, line-end and spacing errors on M2 to M4, the layers of pin access.
The global route was far from full (M2 at 18.6%, M4 at 17.2% of their tracks), so the cause was
local. Cell area in 10 um bins of the routed database showed it:

.. code-block:: text

   x   330 y   170 util 0.91 cells 796
   x   240 y   140 util 0.89 cells 526
   x   190 y   170 util 0.86 cells 753

The bins at x = 190 and 330 um hold the read multiplexers of the two reorder buffers (325 AO32x1
cells in one bin), and those at x = 220 to 240 um the hashes' XNOR and NOR gates beside the
register core. The global placer had packed them to 95% and 77% already, against a target density
of 0.35, since its spreading stops with 10% of the cell area still overflowing, and these strongly
connected groups keep that overflow.

Fix
---

One site of padding on each side of every cell, in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``). On run 9's
placement the densest bin holds 54% and only four bins exceed 50%. Run 9 runs at eight threads,
which the top's Makefile now pins.
