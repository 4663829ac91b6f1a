Top post-route ECO, fourth round: a clock delay, a line buffer and hold buffers, routed incrementally
=====================================================================================================

The third round's sign-off (``bled_ipt_signoff_6``) left setup at SS 17.2 ps short on four
``upd_cmd_data`` inputs into ``u_update.port_key`` and one pin over the slew limit at SS
(``pass_repeater_13204/A``, 330 ps). The inputs cross about 500 ps of repeaters from their pins
on the south edge to the update unit, after the port budget's 400 ps, with every cell of the
data path on its fastest flavour of the cell list. The capture registers are port registers,
and sign-off read them 9 to 21 ps before the register mean at SS and up to 23.4 ps before it at
FF, so there was room to clock them later within the 50 ps that ``clocks`` allows. The repeater's
driver (a BUFx4) was on its fastest flavour too.

This round starts from the third round's routed result and its own extraction (variant
``eco4``, 8 threads, ``make -C flow/bled_ipt eco4``, ``flow/bled_ipt/eco4.tcl``, views of the
bank of record ``ipt_bank_eco_6``):

- one ``BUFx4_ASAP7_75t_L`` between ``u_update.u_port_gate.u_icg/CLK`` and its feed, which
  clocks ``port_key`` and the update port's other input registers later;
- one ``BUFx8_ASAP7_75t_L`` in the middle of the feed of each pin over the slew limit at SS,
  moved off the banks (one, on the 99 um feed of ``pass_repeater_13204/A``);
- hold repair with 5 ps of margin for hold and for setup, for the paths that the later clock
  shortened (9 hold buffers on 4 endpoints);
- detailed placement of the 11 new cells with every other cell locked, and routing of only the
  20 nets whose pins changed or moved; every other wire is kept.

Trials
------

A scratch copy of the first two edits on the third round's result, routed incrementally with
4 nets' wires destroyed, ended without DRT-1231 and read setup +7.2 ps at SS and hold -0.6 ps at
FF and -3.7 ps at SS on its own extraction. Sign-off's ``clocks`` check on that scratch layout
passed (port registers within 28.1 / 23.9 / 21.6 ps of the mean at SS / TT / FF, against 27.8 /
24.2 / 23.4 ps before). A dry run of ``eco4.tcl`` (``ECO4_DRY=1``, stops before placement)
estimated setup +6.1 ps at SS and hold -2.4 ps at SS, +0.3 ps at FF after the edits, and the hold
repair on those estimates.

Result
------

The readings are the flow's, in ``func``, on the round's fresh extraction:

.. code-block:: text

   ECO before slow: setup WNS -16.5 ps TNS -39.7 ps, hold WNS 21.9 ps TNS 0.0 ps, 1 slew violations
   ECO before fast: setup WNS 119.4 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps, 0 slew violations
   ECO: BUFx4_ASAP7_75t_L ahead of u_update.u_port_gate.u_icg/CLK on clk_eco_delay_68_net
   ECO: BUFx8_ASAP7_75t_L ahead of pass_repeater_13204/A at (188.7, 132.4), feed of 99 um
   ECO edits slow: setup WNS 6.1 ps TNS 0.0 ps, hold WNS -2.4 ps TNS -2.4 ps, 0 slew violations
   ECO edits fast: setup WNS 132.5 ps TNS 0.0 ps, hold WNS 0.3 ps TNS 0.0 ps, 0 slew violations
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   ECO repaired slow: setup WNS 6.1 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 132.5 ps TNS 0.0 ps, hold WNS 7.6 ps TNS 0.0 ps, 0 slew violations
   ECO: 11 new or resized cells
   ECO: 20 nets changed or moved, their wires destroyed
   [INFO DRT-0199]   Number of violations = 335.     (0th iteration, 20 min)
   [INFO DRT-0199]   Number of violations = 18.      (1st, 21 min)
   [INFO DRT-0199]   Number of violations = 0.       (after four short iterations)
   [INFO ANT-0001] Found 0 pin violations.
   ECO after slow: setup WNS 5.3 ps TNS 0.0 ps, hold WNS 21.9 ps TNS 0.0 ps, 0 slew violations
   ECO after fast: setup WNS 131.3 ps TNS 0.0 ps, hold WNS 8.5 ps TNS 0.0 ps, 0 slew violations

The round ran 45 minutes at 8 threads, 42 of them in detailed routing, which walks every tile in
its first two iterations even when few nets are open. The router's incremental mode, which had
stopped with DRT-1231 on both levels when the earlier rounds kept the wires of untouched nets
beside many new cells, finished here with 11 new cells; the fallback to routing every wire again
was not taken. The new routing moved setup by 0.8 ps and hold by 0.9 ps from the estimates.

Its sign-off (``bled_ipt_signoff_8``, ``runs/bled_ipt_signoff_8.rst``) gives SIGNOFF PASS: setup
+2.2 ps at SS, hold +8.5 ps at FF, no pin over the slew limit, port registers within 28.1 ps of
the mean. Flat timing across both levels is met in both modes at every corner (+0.5 ps of setup
at SS, +6.0 ps of hold at FF).
