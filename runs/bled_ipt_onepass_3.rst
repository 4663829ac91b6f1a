Top one-pass flow, trials 3 and 4: port wires and the run across the die on global-route parasitics
====================================================================================================

Both trials build the top from synthesis in a work folder of their own at 8 threads, placed on
the early bank views of commit 10b99ea's clean build and with their clock tree and global route
on the views of the one-round bank of run ``ipt_bank_eco_7``. Their slacks before detailed
routing are read with ``flow/bled_ipt/grt_report.tcl`` (``make -C flow/bled_ipt grt-report``):
the global-routed database is routed globally again with the stage's settings and estimated from
those routes, and the SDC is read after the estimate. These are readings for judging a change
before detailed routing, not sign-off figures.

The same reading of the second trial (``bled_ipt_onepass_2``, commit d71b5b1, output buffers at
the channel ends, BUFx4 pass-through repeaters) gave setup -42.8 ps at SS on the pass-through
stage 2 inputs, hold +6.0 ps at FF, and 41 pins over the slew limit at SS (26 pass-through
repeaters, 8 resizer buffers, 5 stage 2 inputs, ``scan_out[32]`` and ``[33]``). It was read with
the analysis script that ``grt_report.tcl`` was made from, on the same database.

Trial 3: output buffers in the band
-----------------------------------

Commit b70f2c1 (``bled_ipt_onepass_3``). Each output's port buffer stays in the band, where the
global placer put it near its pin, as a BUFx12f, and its wire to the pin is left to the router
(``channels.tcl``: 197 output buffers). In the first trial the buffers stood at the channel ends
and their wires ran round the crowded pin wires: 144 to 242 um routed for 40 to 60 um apart
(``lk1_rsp_data[43]``: 242 um), with up to 530 ps of slew at SS
after detailed routing.

.. code-block:: text

   channels: 197 output buffers sized to x12 in the band, their pin wires left to the router
   [INFO RSZ-0032] Inserted 4494 hold buffers.                     (after the tree)
   [INFO RSZ-0034] Found 545 slew violations.                      (global route; 750 in trial 2)
   GRT slow: setup WNS -84.6 ps TNS -371.3 ps, hold WNS 16.7 ps TNS 0.0 ps
   GRT fast: setup WNS 200.6 ps TNS 0.0 ps, hold WNS 6.6 ps TNS 0.0 ps
   GRT pass-through stage 1 clock: 576 registers, 582.5 to 619.0 ps, mean 601.7 ps
   GRT pass-through stage 2 clock: 576 registers, 600.7 to 849.8 ps, mean 615.7 ps

On these parasitics ``lk1_rsp_data[43]`` leaves its BUFx12f with 29 ps and reaches its pin with
70 ps of slew, +414.7 ps of setup slack. No lookup or update output is over the slew limit; the
37 pins that are, at SS, are 19 pass-through repeaters, 12 stage 2 inputs, ``scan_out[32]``,
``[33]``, ``[0]`` and ``[1]``, a clock leaf split and a resizer buffer.

The worst setup path is the run across the die, ``u_pass_through.stage1[76]`` to
``pt_out_data[76]``, at -84.6 ps: 983 ps of data, of which the three BUFx4 repeaters in the
channels take 133, 149 and 230 ps, each driving a span of about 100 um across a bank, and the
capture clock 61 ps earlier than the launch with the clock's 5% derates on two far-apart branches
of a 600 ps tree. Trial 3 was stopped early in detailed routing to make room for trial 4.

Trial 4: pass-through repeaters and stage 2 clocked late
--------------------------------------------------------

Commit 17823f2 (``bled_ipt_onepass_4``): the pass-through repeaters are BUFx12f, and the branch
balance holds the stage 2 registers 5 to 35 ps after the register mean.

.. code-block:: text

   [INFO RSZ-0032] Inserted 4358 hold buffers.                     (after the tree)
   ECO clock: register mean 560.1 ps, balanced registers at most 79.5 ps from it
   [INFO RSZ-0034] Found 506 slew violations.                      (global route)
   GRT slow: setup WNS -0.3 ps TNS -0.3 ps, hold WNS 18.5 ps TNS 0.0 ps
   GRT fast: setup WNS 222.6 ps TNS 0.0 ps, hold WNS 6.8 ps TNS 0.0 ps
   GRT register mean: 554.6 ps at SS
   GRT pass-through stage 1 clock: 576 registers, 571.2 to 611.9 ps, mean 586.9 ps
   GRT pass-through stage 2 clock: 576 registers, 624.0 to 716.4 ps, mean 633.1 ps

.. list-table:: Global-route readings (``grt_report.tcl``), SS setup and FF hold in ``func``
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Trial 2
     - Trial 3
     - Trial 4
   * - Setup WNS at SS
     - -42.8 ps
     - -84.6 ps
     - -0.3 ps
   * - Hold WNS at FF
     - +6.0 ps
     - +6.6 ps
     - +6.8 ps
   * - Pins over the slew limit at SS
     - 41
     - 37
     - 60
   * - Lookup and update outputs among them
     - 0
     - 0
     - 0

The worst setup endpoint moved from the pass-through stage 2 to ``u_scheduler0.oldest_bank[6]``
(-0.3 ps), the only endpoint below 0. Stage 2 now stands 46 ps after stage 1 on average. The 60
pins over the slew limit are 35 pass-through repeater inputs, 20 stage 2 inputs, four scan
outputs and a resizer buffer. The first trial's routed top had 46 pins over the limit at SS
before its ECO; whether the spans across the banks are as slow as this reading says is judged on
the routed top. The latest registers stand up to 192 ps after
the mean (lookup port 0's entry bank bits) and four stage 2 registers 162 ps after it.

Post-route ECO, dry runs
------------------------

``route_eco.tcl`` of commit b70f2c1 and later handles output ports over the slew limit, which
the first trial's pass left (19 pins at SS): their drivers become BUFx12f, a driver nearer its
pin than 70 um moves inward from the pin past the bank onto the band's edge, and a farther one
gets BUFx8 line buffers every 70 um ahead of the port alone. Run with ``ECO_DRY=edits`` on the
first trial's routed top, it moved 15 drivers, put 39 line buffers in (three scan outputs fed
from 250 to 304 um, and the input of a stage 2 register fed from a port), and left 4 port pins
over the limit at SS on the parasitics read before the edits; the moved drivers' wires are only
judged once routed again, which this dry run does not do. A version that also line-buffered the
moved drivers' climbs put those buffers back into a channel and was dropped.

Trial 4, routed
---------------

Detailed routing of trial 4 took 97 minutes on 8 threads (beside other runs for part of it) and
ended with 0 violations after 21,201 in the first iteration. The post-route ECO's reading of the
flow's extraction in ``func``:

.. code-block:: text

   ECO before slow: setup WNS -48.6 ps TNS -1668.9 ps, hold WNS 18.3 ps TNS 0.0 ps, 23 slew violations
   ECO before fast: setup WNS 228.5 ps TNS 0.0 ps, hold WNS -6.3 ps TNS -10.7 ps, 14 slew violations

No lookup or update output is among the 23 pins over the slew limit at SS: they are 12 scan
outputs, 7 lookup and update input buffers fed over the bank row by their wires from the pins
(``input112/A`` 414 ps), 4 pass-through repeater inputs (``pass_repeater_11800/A`` 421 ps) and a
management register's input. The worst setup endpoints are inside the core, not on the ports or
the run across the die: ``u_scheduler0.oldest_outside[80]`` at -48.6 ps and lookup port 0's
``entry_pending`` and ``issued`` registers from -43.9 ps. The hold misses are three scan hops in
lookup port 0's entries (-6.3 ps at FF).

The input wires over the limit climb 136 to 141 um from their pins to their buffers in the band,
each buffer within 5 um of its pin's x: driven by the SDC's BUFx2, a climb of that length over
the bank row reaches the 320 ps limit at SS or a little more, and a wider wire or another remedy
before routing is needed. (A first reading of these wires' layers from the router's wire
encoding did not follow the layer changes at vias and was dropped.)

The first ECO pass stopped at its slew step (RSZ-3017): with the driver of a port-fed wire now
found, it tried to buffer an input wire that the flow leaves to the router and the resizer may
not touch. The pass now leaves such a pin as a miss and says so; the input wires over the limit
need a remedy before routing.

The ECO pass was then run again from the same routed top on 14 threads, as the build schedules
it, and took 42 minutes: 325 new or resized cells (18 clock delays and 8 leaf splits, 38 line
buffers for 12 scan outputs, 110 hold buffers, 14 setup buffers, 142 resizes) and 443 nets routed
incrementally, without DRT-1231.

.. code-block:: text

   ECO repaired slow: setup WNS 15.7 ps TNS 0.0 ps, hold WNS 12.9 ps TNS 0.0 ps, 7 slew violations
   ECO repaired fast: setup WNS 228.5 ps TNS 0.0 ps, hold WNS 8.0 ps TNS 0.0 ps, 1 slew violations
   [INFO DRT-0199]   Number of violations = 5764.  ...  287, 11, 0.
   ECO after slow: setup WNS -33.0 ps TNS -197.2 ps, hold WNS -17.6 ps TNS -182.8 ps, 9 slew violations
   ECO after fast: setup WNS 226.8 ps TNS 0.0 ps, hold WNS -30.7 ps TNS -558.0 ps, 2 slew violations
   ECO: 14 misses left

Every scan output and every output port is within the slew limit after the pass; the pins left
over it at SS are the 8 input wires of the lookup and update buses (up to 414 ps) and one
pass-through repeater input. As in the first trial, what the repair reached on estimates did not
survive routing: setup fell from +15.7 to -33.0 ps at SS (``u_scheduler0.oldest_outside[80]``
and ``oldest_bank``) and hold from +8.0 to -30.7 ps at FF, now on the scan hops into the
pass-through stage 2 (``pt_out_data[414]/SI``). The ECO's clock stage found the east end tap's
stage 2 registers 100 to 105 ps after the mean on the routed parasitics, where the branch balance
at the tree had placed them 5 to 35 ps after it on placement estimates, and could not move them
back. A second pass was not run. The trial was not taken to sign-off, since its misses are known.

Trial 5, not kept: leaf buffers of wide gated branches balanced on their own
--------------------------------------------------------------------------------

After the tree of trial 4 the balance left seven of lookup port 0's entry gates with their 83
registers each spread over up to 133 ps (-58.3 to +79.5 ps of the register mean at worst), since
the inner nets' fan-out gives some of a gate's registers a buffer level more than others, and a
gate moves its whole branch. A change to ``clock_balance.tcl`` made each leaf buffer under such a
gate a branch of its own, and was run on trial 4's placement (``make cts`` only, run
``bled_ipt_onepass_5``). It made the spread worse: the worst register stood 118.7 ps from the
mean (79.5 ps in trial 4) and 165 branches stayed outside their bounds (16), because the late
leaves are single-register splits whose parent net runs far, so that feeding one a level higher
made it later (``clk_leaf_split_76``: +49.4 ps, then +95.8 ps, undone). The change was dropped
before commit; the spread inside the gated branches stays open.
