Bank post-route ECO in one round, routed incrementally
======================================================

The bank of record takes two rounds of its post-route ECO, each of which routes every signal
wire again (about 50 minutes a round at 6 threads), because the router's incremental mode had
stopped with DRT-1231 (runs ``ipt_bank_eco_1`` to ``ipt_bank_eco_6``). This run finds the cause
and closes the bank in one round that routes only what it changes. It starts from the bank's
routed base result of the committed flow (6 threads, work folder ``bank_op``, the base folder
read only).

Cause
-----

The old repairs with incremental routing stopped in the third router iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1465.
   [INFO DRT-0199]   Number of violations = 506.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin _18294_/A does not have access point

``_18294_`` is an XNOR2x1 that the ECO did not touch, with no changed cell within 1 um. Its pin A
is an M2 strap from x 29.065 to 29.525 um with its access point at (29.097, 98.631) um. The kept
wire of its net reaches the pin in two pieces, cut at x 29.070 um:

.. code-block:: text

   NEW M2 ( 28845 98631 ) ( 29070 * 0 )
   NEW M2 ( 29070 98631 ) ( 29097 * 0 )

The router cuts its wires at the edges of its work boxes when it first routes them, and the cuts
stay in the database. 29.070 um is gcell line 51 of the 0.570 um grid. With routing already in
the design, the router's first three iterations open boxes of 7 gcells on every tile at offsets
of 0, -2 and -5 gcells, and line 51 is a box edge in the third. The box on one side then holds
the wire end, which lies on pin A, but none of the pin's access points, and the router stops.
The earlier stops were on D and SI pins of scan flops, which also have M2 straps. It is not the
new or resized cells: after ``pin_access`` on the repaired bank, none of the 143,869 pins of
untouched cells had another preferred access point. A scan of the base wires finds 30 kept nets
that end on their own pin on a gcell line away from its access point.

Fix
---

``flow/ipt_bank/eco.tcl`` now repairs on the base SPEF for every net it leaves alone (only
changed nets are estimated), with 20 ps of setup margin and 6 ps of hold margin at FF (15 ps
before), legalizes only new and resized cells, and destroys the wires of the nets whose pins
changed or moved, of the nets of every new or resized cell, and of the kept nets found by the
scan above (``flow/common/kept_wires.tcl``, which the top's ECO uses too). Detailed routing then
runs incrementally, with a full reroute as fallback, and the log names the path taken.
``eco_swap.tcl`` follows as before. ``make -C flow bank`` takes this single round
(``bank-eco``); ``bank-eco2`` left the flow. The scan ran inline in ``eco.tcl`` in this run and
was moved unchanged into a procedure of ``kept_wires.tcl`` afterwards.

Result
------

.. code-block:: text

   ECO before slow: setup WNS -20.0 ps TNS -123.4 ps, hold WNS 36.2 ps TNS 0.0 ps, 0 slew violations
   ECO before fast: setup WNS 65.8 ps TNS 0.0 ps, hold WNS 7.9 ps TNS 0.0 ps, 0 slew violations
   ECO repaired slow: setup WNS 20.0 ps TNS 0.0 ps, hold WNS 28.6 ps TNS 0.0 ps, 0 slew violations
   ECO: 221 new or resized cells
   ECO: 489 nets to route, wires of 17174 nets kept
   [INFO DRT-0199]   Number of violations = 2252.   534, 491, 15, 3, 3, then 0
   ECO: routing incremental, 0 router violations left
   ECO after slow: setup WNS 0.2 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps, 0 slew violations
   ECO after fast: setup WNS 77.0 ps TNS 0.0 ps, hold WNS 6.4 ps TNS 0.0 ps, 0 slew violations
   ECO swap after: setup WNS 12.6 ps at SS, hold WNS 6.4 ps at FF, 24.2 ps at SS

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Bank ECO
     - Setup at SS
     - Hold at FF
     - Wall time
   * - Two rounds, every wire routed again (bank of record, ``ipt_bank_eco_6``)
     - +1.4 ps (final report)
     - +8.3 ps
     - about 100 min
   * - One round, 489 nets routed again (this run)
     - +13.3 ps (final report)
     - +6.0 ps
     - 56 min

The round took 56 minutes at 6 threads, 51 of them in detailed routing, which walks every tile
in its first iterations however few nets are open. The setup margin of the repair (+20.0 ps)
fell to +0.2 ps with the new routing, on the command payload paths into
``u_engine.lock_payload``; the flavour swaps took it to +12.6 ps. The cause of that loss is not
known: the placement estimate of the long payload nets and the router moving kept clock wires
(171 M1 spacing markers between kept clock vias and the rails in its first iterations) are the
two suspects.

Sign-off
--------

``signoff run`` on a scratch copy of ``signoff/ipt_bank.toml`` that points at this result (out
``ipt_bank_op_1``, 6 threads, 28 minutes) passed 28 checks, among them ``slack`` (setup
+12.6 ps, hold +6.2 ps), ``electrical``, ``routing``, ``lvs``, ``drc``, ``ir`` and ``gatesim``. It
failed ``record`` only, because ``runs/signoff.csv`` has no row for the scratch configuration's
name, so the run is not a sign-off. The bank of record stays the two-round bank
(``ipt_bank_signoff_7``) until a clean build makes this one.
