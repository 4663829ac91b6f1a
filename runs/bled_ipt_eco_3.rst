Top post-route ECO, third round: data paths on a fully routed extraction, flavour swaps
=========================================================================================

The second round (``bled_ipt_eco_2``) read its repair on stale parasitics for the clock nets
that its clock stage had edited, and its new routing took back setup (+11.9 to -36.7 ps at SS)
and hold (+15.0 to -21.1 ps at FF). This round starts from the second round's routed result and
its own extraction (variant ``eco3``, 8 threads, ``make -C flow/bled_ipt eco3``, scripts of commit df0fd39,
views of the bank of record ``ipt_bank_eco_6``):

- ``flow/bled_ipt/eco3.tcl`` runs ``eco2.tcl`` without its clock stage, so that every net the
  repair reads is either as routed or the resizer's own estimate of a net that it changed. The
  repair is in ``func``, setup with 25 ps of margin and hold with 15 ps at FF; every signal wire
  is then routed again along the kept global routes.
- ``flow/bled_ipt/eco_swap.tcl`` then swaps cells on the paths that still miss 12 ps of setup at
  SS to a faster flavour of the cell list (same footprint and pins, so every wire stays), undoes
  any swap that takes hold below 8 ps, and gives leaf buffers of registers that still miss a
  slower flavour where that helps setup and keeps hold and a clock edge within 60 ps at SS at
  their registers.
- ``flow/bled_ipt/eco_slew.tcl`` gives the driver of each pin still over the slew limit the
  fastest flavour that the cell list allows, undone if hold falls below 8 ps.

Trial of the swaps
------------------

``eco_swap.tcl`` was first run on a scratch copy of the second round's result: setup at SS went
from -36.7 to -19.9 ps with 275 cells on a faster flavour (no swap undone for hold), and to
-11.5 ps with two of ``u_update``'s port-key leaf buffers on a slower one.

Result
------

The readings are the flow's, in ``func``, on the round's fresh extraction:

.. code-block:: text

   ECO before slow: setup WNS -36.7 ps TNS -430.9 ps, hold WNS -10.5 ps TNS -10.5 ps, 0 slew violations
   ECO before fast: setup WNS 125.0 ps TNS 0.0 ps, hold WNS -21.1 ps TNS -98.7 ps, 0 slew violations
   ECO: clock stage left out in this round
   ECO repaired slow: setup WNS -19.9 ps TNS -19.9 ps, hold WNS 22.5 ps TNS 0.0 ps, 1 slew violations
   ECO repaired fast: setup WNS 129.8 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps, 1 slew violations
   ECO: 278 new or resized cells
   ECO after slow: setup WNS -28.5 ps TNS -225.5 ps, hold WNS 21.9 ps TNS 0.0 ps, 3 slew violations
   ECO after fast: setup WNS 116.3 ps TNS 0.0 ps, hold WNS 14.7 ps TNS 0.0 ps, 0 slew violations
   ECO clock report: register mean 629.1 ps, 1622 port registers from -31.7 to 25.3 ps of it
   ECO swap: pass 0, 99 cells to a faster flavour, 0 undone for hold
   ECO swap: pass 1, 7 cells to a faster flavour, 0 undone for hold
   ECO swap: 3 clock leaf swaps kept
   ECO swap after: setup WNS -16.5 ps at SS, hold WNS 13.1 ps at FF, 21.9 ps at SS
   ECO slew: 3 pins over the limit: pass_repeater_13204/A {scan_out[23]} {scan_out[5]}
   ECO slew: 3 drivers swapped, 1 pins over the limit after: pass_repeater_13204/A

The repair ran 81 minutes at 8 threads (detailed routing of every signal wire, 75 minutes, to
zero violations), the swaps 2 minutes and the slew swaps 3 minutes at 4 threads. With no
clock edit to misread, the new routing moved setup by 8.6 ps and hold by 0.3 ps, against 48.6 and
36.1 ps in the second round. The repair could not bring ``u_update.port_key[8]`` above -19.9 ps:
the ``upd_cmd_data`` inputs cross about 500 ps of repeaters from their pins on the south edge to
the update unit, after the port budget's 400 ps. Hold buffers: 193 in the second round and 146 in
this one, about 6,920 in the top in all.

Its sign-off (``bled_ipt_signoff_6``, ``runs/bled_ipt_signoff_6.rst``) fails setup at SS by
17.2 ps on four ``upd_cmd_data`` inputs into ``u_update.port_key`` and slew at SS on one pin
(``pass_repeater_13204/A``, 330 ps); hold passes at every corner (+13.1 ps at FF), and clocks,
crossings, routing, DRC, LVS, the grid and the drop pass.
