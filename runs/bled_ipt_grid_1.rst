bled_ipt power grid redesign
============================

Run 9's grid failed sign-off twice (run ``bled_ipt_signoff_2``). The VSS rail on the south
edge had no via, so 133 pins and shapes were cut off and VSS was not one piece, and VDD dropped
8.17% (57.2 mV at ``u_bank2``) against the specification's 2.5% for the top.

Cause
-----

We rebuilt sign-off's VDD network of run 9 and solved it node by node with ngspice (57.7 mV
against sign-off's 57.2 mV). Sign-off puts each bank's current into the middle of each of its
18 M5 pin straps, which are 0.12 um wide (3.9 ohm per um). At ``u_bank2`` the drop split into
25 mV from the bumps through the M9 and M8 mesh, 7 mV through the M8-to-M5 stacks of two cut
rows (about 14 ohm each) and 25 mV along the bank's pin straps from the nearest stack to the
strap's middle.

On the south edge pdngen clips the via area to the core, so every via on the rail centred on
y = 0 lands a nanometre off it and is dropped (PDN-0195). The north-edge rail keeps its vias.

Change
------

* M8 and M9 straps of 1.92 um (the deck's limit is 2 um) at a pitch of 5.85 um with at least
  1 um between nets, the M8 pitch derived from the distance between the two bank rows' middles
  so that the gap between a VDD and a VSS strap sits on both rows' middles.
* Stacks on the bank pins with four rows of cuts (two before).
* 70 bumps at 49.3 x 46.8 um in a checkerboard tied to the banks (54 before), each fed over
  every M9 strap of its net under its 16 um pad (``signoff/bled_ipt.bumps.toml``).
* The north-edge rail's VSS vias are copied to the south-edge rail (161 in run 11), and the die
  keeps an even number of rows so that both edge rails are VSS.
* Each bank counts 20.91 mW in the drop analysis: six SRAMs at the specification's 3 mW per
  macro at full read rate and 2.91 mW of logic from the bank's own power run.

M6 and M7 straps over the banks were not added, because in this model they help only if they
reach the middle of each pin strap for both nets, which pdngen cannot build.

Figures
-------

Measured by sign-off's grid and ir checks on run 9's top with only the grid rebuilt
(configuration copies outside the repository, ``--only grid,ir``):

===========================================  =====================  =====================
Grid                                         VDD                    VSS
===========================================  =====================  =====================
Run 9, banks at 37.9 mW                      8.17%, 57.2 mV         not computed
New mesh, seven rows, banks at 37.9 mW       2.89%, 20.2 mV         2.83%, 19.8 mV
New mesh, seven rows, banks at 20.91 mW      1.60%, 11.2 mV         1.57%, 11.0 mV
New mesh, four rows, banks at 20.91 mW       1.81% (worst rail)
New mesh, two rows, banks at 20.91 mW        2.19% (worst rail)
===========================================  =====================  =====================

The grid check passed 7 of 7 items in each new case. Four rows were taken. Seven rows would
close about a fifth of the M6 tracks over the banks (4.3% before), which the pass-through and
the crossbars need. Widening the banks' pin straps from 0.12 to 0.408 um would bring the drop to
about 1.3% to 1.6%, at the cost of a bank rebuild and about 16% of the bank's M5 tracks, and was
not taken.

Not checked: the deck was not run on the new grid before run 11, and current density has no
limits in this kit. Run 11's sign-off judges the grid on the routed top.
