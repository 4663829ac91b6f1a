ipt_bank routed, first sign-off
===============================

The full flow (``make -C flow bank``) from synthesis of the current RTL to the hand-off views,
with 5 um macro channels and 0.192 um between stacked macros. Detailed routing finished clean
in eight iterations, and the scan shift ran through all four chains of the final netlist.

.. code-block:: text

   Bank floorplan: core 2.160 2.160 84.456 128.790, die 0 0 86.616 130.950
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 191952 um.
   clock slow: 3429 register pins, latency min 287.4 mean 306.6 max 333.8 ps, skew 46.4 ps
   clock fast: 3429 register pins, latency min 167.5 mean 181.5 max 198.3 ps, skew 30.9 ps
   timing slow: setup WNS -134.1 ps, TNS -368.2 ps; hold WNS 2.5 ps, TNS 0.0 ps
   timing fast: setup WNS 15.2 ps, TNS 0.0 ps; hold WNS -12.8 ps, TNS -135.1 ps
   scan_shift: 4 passed, 0 failed
   SIGNOFF FAIL ipt_bank (not signed off): 23 passed; failed: rtl, structure, slack, electrical, record

The corner figures are the project's own report, one corner a session, on the flow's SPEF and
SDC with the scan enable free. The sign-off command extracts and constrains by mode itself and
read setup -146 ps at SS and hold -7.0 ps at FF.

=============================  ==========================
Figure                         value
=============================  ==========================
cells after synthesis          14,963 (3,429 flops)
die                            86.62 x 130.95 um
starting utilization           52.1%
cell area, no fill             2,795 um2
placed WNS / TNS, SS (ideal)   -32.3 / -862 ps
hold buffers (tree, grt)       582, 25
global route overflow          0, 227,187 um
detailed route violations      0, 191,952 um, 216,520 vias
setup WNS / TNS, SS            -134.1 / -368.2 ps
hold WNS, SS / FF              2.5 / -12.8 ps
register skew, SS / FF         46.4 / 30.9 ps
clock latency mean, SS / FF    306.6 / 181.5 ps
SRAM clock latency, SS         293.7 to 304.7 ps
power (sign-off workload)      37.9 mW
=============================  ==========================

The failing sign-off items and their causes stand in signoff/pending. The setup misses at SS
are the clock-gate enables driven from the inputs and a few input paths. The hold misses at
FF and the slew misses on the scan-enable net come from the last repair running on
global-route parasitics.

A repair on extracted parasitics after routing was tried on this database (8 slew buffers, 9
hold buffers, 292 nets to route again) but its detailed route, after destroying the changed
nets' wires, ran to 800,000 markers and stopped. It is not in the flow.

With the misses listed in signoff/pending, the second whole run (with ``--record``, which wrote
the figures to runs/signoff.csv) closed as ``SIGNOFF OPEN ipt_bank (not signed off): 23
passed; open: rtl, structure, slack, electrical``.
