Top one-pass flow, first trial: port registers under their pins, branch balance, one routed ECO
================================================================================================

This trial builds the top from synthesis with the stages that replace the four post-route ECO
rounds of run 11 (work folder ``top_op``, 8 threads, views of the bank of record
``ipt_bank_eco_6``, the RTL and scripts of commit d71b5b1 except the two fixes named at the end):

- ``fences.tcl``: each lookup and update bus's port registers (the first registers behind its
  inputs and the last ahead of its outputs, found by a netlist walk) stand in the band's bottom
  rows under the bus's own pins, in pin order, at half the row's length, held (FIRM) while the
  global placer spreads the rest and released by ``channels.tcl``.
- ``post_cts.tcl`` with ``clock_balance.tcl``: inner clock nets with more than eight loads get a
  level of their own, then every branch (clock gate or leaf buffer) moves towards its registers'
  bounds by a delay buffer or one level up the tree: input port registers 50 to 10 ps before the
  register mean at SS, output port registers within 30 ps of it, the rest within 40 ps. Then
  ``repair_design`` with 30% slew and 20% capacitance margins, and timing repair with 15 ps of
  setup margin and 10 ps of hold margin (15 ps before).
- ``route_eco.tcl`` (variant ``route_eco``): the single post-route ECO, routed incrementally.

Placement
---------

Port registers by bus: 65 (``lk0_req``), 57 (``lk0_rsp``), 65 (``lk1_req``), 57 (``lk1_rsp``),
91 (``upd_cmd``) and 14 (``upd_sts``), in 7 to 12 columns of 7 to 10 rows. Placed slack at SS
on placement estimates and ideal clocks:

.. code-block:: text

   upd_cmd_data[80] -> u_update.port_payload[32]  +369.0 ps  (400 + 121.5 pin wire + 49.0 port buffer)
   lk0_req_data     -> u_lookup0.port_key[35]      +363.4 ps
   u_... -> lk0_rsp_data[46]                        +240.9 ps
   u_... -> upd_sts_data[7]                         +256.6 ps
   worst internal: u_lookup0.answered[13]           -14.3 ps

The same path in the layout of record (``bled_ipt_signoff_8``, SS) ran 400 ps of budget, 74 ps of
pin wire and 487 ps of repeaters and port buffer to ``u_update.port_key[30]``, +2.2 ps only with
24 ps of useful skew from round 4.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree (placement estimates, SS)
     - Register spread from the mean
     - Setup after repair
     - Hold buffers
   * - Run 11
     - -88 to +137 ps
     - not comparable
     - 5,818
   * - Trial A: bounds 60 ps, inputs -40 to +5 ps, hold margin 15 ps
     - within 65 ps
     - +10.6 ps (margin 15)
     - 5,405
   * - Trial B (kept): bounds 40 ps, inputs -50 to -10 ps, hold margin 10 ps
     - within 78 ps
     - +15.0 ps (margin 15)
     - 4,017

Of trial B's 4,017 hold buffers, 2,087 sit behind other hold buffers; of the last buffer on each
path 576 end on the pass-through stage 1 data inputs, 323 on the pass-through scan hops and
227 on lookup port 0's scan hops. An input register has 0 ps of hold from the register mean, and
the 5% late derate on its capture clock alone costs about 18 ps at FF, so even a stage 1 register
40 ps early at SS still needs a buffer on its bit.

Global route and routing
------------------------

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 23/30     (0 overflow, 591 s)
   [INFO RSZ-0034] Found 851 slew violations.      (repair_design 850 s, 1,060 buffers)
   repair_timing: flow mode -213.5 -> -91.6 ps on u_bank2/scan_in[3] (shift hop at 1 GHz), 250 hold buffers
   [INFO DRT-0199]   Number of violations = 23658.  ...  = 0.   (8 iterations, 85 min)

A figure first recorded here, setup and hold in ``func`` on global-route estimates read back
with ``read_guides``, is void: OpenROAD warns that ``read_guides`` allows no parasitics
estimation (GRT-0008), so that reading had no wire parasitics at all (see the correction below).
The flow's own repair at global route, in its ``flow`` mode, left setup -91.6 ps on a scan hop
into ``u_bank2/scan_in[3]``, which ``func`` does not time (the log line above). The
``repair_design`` added before global routing did not lighten the one after it (851 against
838 slew violations in run 11). The global-route stage took 35 minutes, as in run 11.

Routed result
-------------

The flow's extraction of the routed top (``func``):

.. code-block:: text

   ECO before slow: setup WNS -82.7 ps TNS -3561.8 ps, hold WNS 0.6 ps TNS 0.0 ps, 46 slew violations
   ECO before fast: setup WNS 120.4 ps TNS 0.0 ps, hold WNS -16.8 ps TNS -216.0 ps, 25 slew violations

Two causes account for the worst paths:

- ``upd_cmd_data[33]`` into ``u_update.port_key[33]`` at -81.3 ps: the port buffer and the
  register stand where they should (``input871`` at (185.7, 139.1) um, the pin at (190.8, 0)),
  but the wire between the pin and the port buffer, which crosses the south bank row, got six
  buffers from the resizer (``wire8523``, ``wire8524`` and four more), which legalization moved
  into the channels: 475 ps of detours before the port buffer. Run 11's path had the same five.
- Pass-through stage 2 clocked 78 ps before stage 1 on the 907 ps run across the die
  (``u_pass_through.stage1[93]`` at 621 ps, ``pt_out_data[93]`` at 543 ps, -82.7 ps). The east
  column's tap hangs four buffers below the band's tree (``clk_leaf_split_508``, 248, 91 and
  89), because the leaf split after the tree also split inner nets and hung copies of copies.
  Routed clock wires also moved the balanced branches by up to about 100 ps from the placement
  estimates that the balance used.

Post-route ECO
--------------

The first pass stopped after its repairs on a changed net without loads (a leaf buffer whose
lone register went to its copy), which the script now skips. Its second run from the same
routed top made 858 new or resized cells (78 clock delays for port branches, 11 leaf splits,
27 line buffers, 39 setup buffers, 457 hold buffers, 289 resizes) and estimated setup -17.8 ps
at SS with 19 slew violations left on port pins. It then routed the 1,391 changed nets and the
42 kept nets whose wires end on a pin at a gcell line incrementally.

.. code-block:: text

   ECO: 42 kept nets end on a pin at a gcell line
   ECO: 1391 nets changed or moved, their wires destroyed
   [INFO DRT-0199]   Number of violations = 7984.   760, 456, 27, 2, 1, 1, then 0
   ECO after slow: setup WNS -48.9 ps TNS -675.7 ps, hold WNS 13.4 ps TNS 0.0 ps, 19 slew violations
   ECO after fast: setup WNS 122.2 ps TNS 0.0 ps, hold WNS -40.3 ps TNS -272.2 ps, 8 slew violations
   ECO: 29 misses left

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Top, flow's extraction, ``func``
     - Setup at SS
     - Hold at FF
     - Slew pins at SS
   * - Routed, before the ECO
     - -82.7 ps (TNS -3,561.8)
     - -16.8 ps
     - 46
   * - ECO repairs, on estimates
     - -17.8 ps
     - +8.0 ps
     - 19
   * - ECO routed, fresh extraction
     - -48.9 ps (TNS -675.7)
     - -40.3 ps
     - 19

The incremental route of 1,433 nets, about 850 new or resized cells among them, finished without
DRT-1231 in about 45 minutes at 8 threads, and the pass took 64 minutes. What the estimates
missed came back in routing: the worst setup path is still ``upd_cmd_data[33]`` through the
buffers on its pin wire, and the hold misses sit in lookup port 0's entries, whose branches the
ECO's 78 clock delays moved on estimates that the new clock wires did not follow. The 19 slew
pins at SS are output and scan ports, which the line buffers cannot reach. A second pass was not
run, and the layout was not taken to sign-off: the causes lie before routing.

Second trial, to global route
-----------------------------

A second trial (run ``bled_ipt_onepass_2``, work folder ``top_op2``, 8 threads, commit d71b5b1) ran through
``make -C flow/bled_ipt grt`` with the top synthesized, floorplanned and placed on early bank
views written from the bank's clock-tree database, and its clock tree and global route on the
views of the one-round bank of run ``ipt_bank_eco_7``, as a clean build would. It has the two
fixes: the lookup and update input wires are left untouched by the resizer (262 nets), and the
leaf split after the tree splits leaves only.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First trial
     - Second trial
   * - Register mean at SS after the balance
     - 595.1 ps
     - 551.4 ps
   * - Hold buffers after the tree
     - 4,017
     - 4,467
   * - Global-route overflow, extra iterations
     - 0 after 23
     - 0 after 21
   * - ``repair_design`` after global route
     - 851 violations, 1,060 buffers, 850 s
     - 750 violations, 845 buffers, 765 s
   * - ``upd_cmd_data[33]`` into ``u_update.port_key[33]``
     - six buffers on the pin wire
     - pin wire to ``input871`` to the register, +262.2 ps at SS on placement estimates of the
       global-routed database

The leaf-only split lowered the insertion by about 44 ps. The branch balance on placement
estimates did not hold the pass-through stage 1 registers early: read after the tree's repair,
they stand 10 ps before to 32 ps after the register mean, and lookup port 0's latest branch
153.6 ps after it. The balance edits delay buffers dropped at their loads before legalization,
and the arrivals move again when legalization and routing place the buffers and wires.

Correction: readings without wire parasitics
--------------------------------------------

Both trials' slacks at global route were first read with a script that loads the global-routed
database, reads ``route.guide`` with ``read_guides`` and calls ``estimate_parasitics
-global_routing``. OpenROAD answers with GRT-0008 (``read_guides`` allows no parasitics
estimation) and the estimate then has no wire parasitics: on the second trial's database the
pin wire of ``upd_cmd_data[33]`` showed 1.8 fF against 25.6 fF on placement estimates, and the
register mean at SS 376.1 ps against 532.3 ps. The figures so read (setup +59.6 and +77.1 ps at
SS, hold -32.3 and -27.5 ps at FF, +457 ps on the update-port path) are void and left out of this
record and ``runs.csv``. The second trial has no figures at global route from the flow's
parasitics: its own repair ran in ``flow`` mode, which times scan hops at 1 GHz (setup -68.2 ps
left on ``u_bank3/scan_in[0]``) and held hold above 0 there.

What follows
------------

The trial shows what the next one must change before detailed routing starts: the branch
balance has to be judged after the clock buffers are legalized and on global-route parasitics
of the clock nets, or the tree built so that the taps of the end columns and of lookup port 0's
entries come out early by construction;  The output and scan ports over the slew limit need their
channel-end buffers nearer the pins. The second trial was stopped after global route.
