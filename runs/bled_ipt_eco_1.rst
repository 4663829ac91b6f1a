Top post-route ECO on run 11: clock balance, long nets, timing repair
=====================================================================

Sign-off of top run 11 (``bled_ipt_signoff_3``) failed ``clocks``, ``electrical`` and ``slack``
besides the bank's open run. This ECO stage (``flow/bled_ipt/eco.tcl`` with
``flow/bled_ipt/eco_clock.tcl``, variant ``eco`` of the finished top, 8 threads) repairs them
on the routed database of run 11 (commit aed1189, RTL of commit e50296d), with the views of the
bank of record (``ipt_bank_eco_6``, signed off in ``ipt_bank_signoff_7``).

Diagnosis
---------

Port skew. Sign-off's own arrivals (``timing/func/SS/sta.tsv`` of ``bled_ipt_signoff_3``) put the
register mean at 580.7 ps at SS. The 1,632 port registers are those on the ``func`` mode's port
paths, and in run 11 that included the chains' first and last flops, because the scan cells'
SI arcs time ``scan_in`` whatever ``scan_en`` is. By branch, at SS:

==================================  =========  ==========================
Branch                              Registers  From the register mean, ps
==================================  =========  ==========================
pass-through stages (end columns)   1,152      -79.5 to -18.6
lookup port 0 key (clock gate)      64         -52.3 to -46.5
lookup port 1 key (clock gate)      64         +64.2 to +73.0
output port 0 data (clock gate)     56         -60.1 to -55.0
scan chains' first and last flops   10         up to +85.5
==================================  =========  ==========================

Together 841 registers lay outside the 50 ps that sign-off allows. The gated port branches hang
on leaves of the band taps, and the tree builder does not balance a gated net's tree against the
ungated ones (its ``-clk_nets`` list was given the taps). The end columns' taps drive only the
pass-through stages, and their trees came out shorter than the band's.

Clock-pin slew at TT. The ten pins over 60 ps were lone reorder-entry registers 84 um and more
from the leaf buffer of their entry's gated clock (96 ps at SS at ``u_lookup0.g_entry[3].key[40]``,
on a leaf whose other load is the tree builder's dummy). The post-CTS split never saw these
leaves, since it needs two registers and skips a leaf with a dummy load.

Signal slew. After ``repair_design`` in the first ECO attempt on run 11, 43 pins stayed over
0.32 ns on extracted parasitics: ``scan_out[32]`` at 0.94 ns, driven by a BUFx16f over 276 um
along the south edge, output buffers of x2 and x3 driving 40 to 60 um to their pins, and
pass-through repeaters fed across a bank (about 156 um). The resizer judged these nets by its own
wire model and left them.

Fixes
-----

- ``func`` cuts the scan ports (commit a341777, see ``doc/plan.rst``, Scan), which takes the chain
  ends out of the port registers.
- ``eco_clock.tcl``: leaves over 62 ps of slew at SS on the extracted parasitics are split, and a
  lone far register goes to a copy of its leaf buffer; the bank branch gets delay buffers until
  the banks' registers (pin arrival plus the slow view's insertion delay) are within 20 ps of the
  top's register mean; then each port-register branch (its clock gate, or else its leaf buffer)
  gets a delay buffer or is fed one level higher until its registers lie within 30 ps of the
  mean. Arrivals are the extracted ones plus the change under placement estimates, because an
  edited net loses its extracted network; the edits of a round are judged together on fresh
  estimates and undone where the branch did not come nearer the mean.
- ``repair_long_nets`` in ``eco.tcl``: drivers of at least x8, and buffers every 70 um, moved off
  the banks, on nets still over the limit after ``repair_design``.

Trials
------

On run 11 with the bank of record's views, the clock stage was tried up to the timing repair
(placement parasitics for the changed nets, no routing):

- Roots at the taps, the trunk buffer and the gates, a strong buffer as delay: the timer read a
  buffer placed beside a far load as making it earlier, since the edited net had lost its
  extracted network, and a delay on the band buffer's output moved 587 port registers and the
  mean together. Abandoned.
- Leaf buffers and gates as roots, one judgement per edit: 72 edits in the first round, but undo
  decisions read nets without parasitics. Changed to one fresh estimate per round.
- Final form: converged in eight rounds to 29.5 ps at most from the mean (178 edits), and setup
  TNS at SS went from -12.4 ns to -4.6 ns before any data-path repair, mostly from lookup port 1's
  keys launching earlier.

A first full attempt, on the views of the bank's first round (``ipt_bank_eco_5``), kept the
wires of unchanged nets. Its repair read setup -43.3 ps at SS in flow mode, where the scan paths
are timed at 1 GHz, and hold +15.0 ps at FF, with 759 hold buffers. The router then stopped in
its third iteration, 80 minutes in:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18830.
   [INFO DRT-0199]   Number of violations = 1914.
   [ERROR DRT-1231] Pin u_lookup1.g_entry\[6\].key\[0\]$_DFF_P_/SI does not have access point

The scan input stands beside new cells, and its kept wire left no access point. The stage now
routes every signal wire again along the renewed global routes, as the bank's ECO does.

Result
------

The stage ran for 87 minutes at 8 threads (commit c5557a8); detailed routing of every
signal wire took 7 iterations to zero violations, about as long as the finished top's own
routing. The readings are the flow's, in flow mode (scan paths timed at 1 GHz, which ``func``
cuts), on the ECO's fresh extraction:

.. code-block:: text

   ECO before slow: setup WNS -95.1 ps TNS -11534.4 ps, hold WNS -3.5 ps TNS -13.4 ps, 57 slew violations
   ECO before fast: setup WNS 82.8 ps TNS 0.0 ps, hold WNS -17.1 ps TNS -226.0 ps, 26 slew violations
   ECO clock: 19 slow leaves split
   ECO clock: bank branch round 2, bank registers 612.5 ps (insertion 237.4), top registers 618.8 ps
   ECO clock: register mean 627.7 ps, port registers at most 35.9 ps from it
   ECO: long nets: 24 drivers upsized, 49 buffers inserted
   ECO repaired slow: setup WNS -43.4 ps TNS -85.3 ps, hold WNS 17.8 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 148.4 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps, 0 slew violations
   ECO: 1599 new or resized cells
   ECO after slow: setup WNS -69.6 ps TNS -1327.2 ps, hold WNS 4.6 ps TNS 0.0 ps, 12 slew violations
   ECO after fast: setup WNS 92.4 ps TNS 0.0 ps, hold WNS -15.0 ps TNS -37.3 ps, 2 slew violations
   ECO clock report: register mean 628.4 ps, 1622 port registers from -34.5 to 34.0 ps of it

The clock stage held on the new routing: every port register lies within 34.5 ps of the mean at
SS, and the worst register clock-pin slew at TT is 51.6 ps (``make -C flow clock-report``). The
worst setup endpoints after routing are scan paths, which ``func`` cuts, and then
``u_scheduler0.oldest_bank[6]`` at -51.2 ps. Hold at FF misses by 15.0 ps on three scan hops into
lookup port 0's reorder-entry registers, and 12 pins stay over the slew limit at SS, the worst a
pass-through repeater fed across a bank (421 ps). The repair reached its margins before routing;
the new routing of every wire took them back, as in the bank's first rounds. A second round of
the stage, as the bank needed, has not been run.

==================================  ===================  ===================
Figure (flow's reading)             Run 11               After this ECO
==================================  ===================  ===================
Setup WNS / TNS, SS                 -75.7 ps / -12.4 ns  -69.6 ps / -1.33 ns
Worst func setup endpoint, SS       -75.7 ps             -51.2 ps
Hold WNS, FF                        -1.8 ps              -15.0 ps
Slew violations, SS                 55                   12
Port registers from the mean, SS    up to 85.5 ps        up to 34.5 ps
New or resized cells                                     1,599 (761 hold buffers)
==================================  ===================  ===================

Sign-off of the result is ``bled_ipt_signoff_4``.
