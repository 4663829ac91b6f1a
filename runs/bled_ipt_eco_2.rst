Top post-route ECO, second round: slow inner clock nets, repair in func
=========================================================================

Sign-off of the first round's result (``bled_ipt_signoff_4``) failed ``slack`` (setup -51.2 ps at
SS, 77 endpoints; hold -15.0 ps at FF and -6.0 ps at TT) and left 12 pins over the slew limit at
SS. This round (``flow/bled_ipt/eco2.tcl`` with ``eco_clock.tcl`` and ``eco2_clock.tcl``,
variant ``eco2``, 8 threads, ``make -C flow/bled_ipt eco2``) starts from the first round's routed
result (run ``bled_ipt_eco_1``) with the views of the bank of record (``ipt_bank_eco_6``).

Diagnosis
---------

The first round's result was read at SS in ``func`` and at FF, one corner a session, with its
own extraction (scratch analysis of every endpoint within 20 ps of failing, and of every clock
net's worst load slew).

Setup. Of the 77 failing endpoints, most lose to clock skew rather than to logic depth. The
worst path launches at ``u_lookup0.g_entry[9].bank[1]`` with the clock at 698 ps and captures
at ``u_scheduler0.oldest_bank[6]`` at 563 ps (late and early arrivals at SS): 135 ps of the
period go to skew, and the path meets with zero skew. The same holds for the other picks of
scheduler 0 (launch from lookup port 0's entries at 670 to 698 ps). The other classes:
``upd_cmd_data`` into ``u_update.port_key`` (a 500 ps run of repeaters from the pins, -45.0 ps),
the core reset's last stage into clock gate enables and register rows (-25.4 ps), bank answers
into lookup port 1's answer gates (-25.4 ps), scheduler 1's picks (-34.4 ps), pass-through
stages across the banks (-40.0 ps) and scheduler 0 into the crossbar's issue keys (-6.8 ps).

Clock. In the gated tree of each of lookup port 0's fourteen reorder entries, the level-1 buffer
(``clkbuf_1_*_0_u_lookup0.g_entry[N].request_clk``, BUFx8) drove 19 to 33 leaf buffers spread
from x = 82 to 254 um, with 157 to 255 ps of slew at SS at their inputs, where every other
clock net of the top stays under 100 ps. The leaf buffers behind the far loads took 86 ps where
a sharp input gives about 30. The post-CTS split (``flow/bled_ipt/post_cts.tcl``) hangs each
copy of a split leaf on its parent net, and judged the parent on placement estimates; the first
round's lone-register splits added to the same nets.

Hold. The four misses at FF are scan hops into registers of lookup port 0's entries that sit
behind those nets and were captured late (key[27] into key[44] of entry 8: launch 375 ps,
capture 458 ps at FF).

Slew. The 12 pins were on nets that the first round's ``repair_design`` had buffered on
estimates: a BUFx16f driving 159 um to ``pass_repeater_11833`` and another driving 174 um to
``output1665``, an input buffer (BUFx2) driving 135 um to ``u_management.held_write``.

Setup repair of the first round ran in the flow's mode, where the scan ports are timed at 1 GHz:
its worst paths (``scan_out[15]`` at -69.6 ps, bank scan inputs at -63 ps) are cut in ``func``
and timed at 10 ns in ``shift``.

Fixes
-----

- ``eco2_clock.tcl``: inner clock nets over 100 ps of load slew at SS with more than 8 loads get
  one more level: loads split by location into groups of at most 8, a buffer of the driver's
  kind at each group's centroid, and the driver raised to the strongest clock buffer of the
  list. The other clock steps then run as in the first round. Their arrival model (extracted
  plus the change under placement estimates) takes off, for the registers behind a fanned-out
  net, the estimate's error on the old stage.
- ``eco2.tcl``: the repair times the design in ``func``; setup is repaired with 25 ps of margin.
- The first round's clock edits keep their names, so new delay buffers are numbered after them
  (a first attempt stopped at the clock stage on a name taken by the first round).

Result
------

The round ran for 80 minutes at 8 threads (scripts of commit 7c0d17a; a first attempt had
stopped at the clock stage on a name taken by the first round); detailed routing of every signal wire ended with zero
violations. The readings are the flow's, in ``func``, on the round's fresh extraction:

.. code-block:: text

   ECO before slow: setup WNS -51.2 ps TNS -1016.5 ps, hold WNS 4.6 ps TNS 0.0 ps, 12 slew violations
   ECO before fast: setup WNS 118.5 ps TNS 0.0 ps, hold WNS -15.0 ps TNS -37.3 ps, 2 slew violations
   ECO clock: 520 stages of slow inner nets, 762 registers behind them, largest estimate error 24.9 ps
   ECO clock: 20 slow inner nets fanned out
   ECO clock: register mean 627.4 ps, port registers at most 30.0 ps from it
   ECO clock slow: setup WNS -41.1 ps TNS -584.7 ps, hold WNS 3.1 ps TNS 0.0 ps, 12 slew violations
   ECO clock fast: setup WNS 118.5 ps TNS 0.0 ps, hold WNS -20.7 ps TNS -84.9 ps, 2 slew violations
   ECO: long nets: 5 drivers upsized, 5 buffers inserted
   ECO repaired slow: setup WNS 11.9 ps TNS 0.0 ps, hold WNS 22.4 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 158.3 ps TNS 0.0 ps, hold WNS 15.0 ps TNS 0.0 ps, 0 slew violations
   ECO: 460 new or resized cells
   ECO after slow: setup WNS -36.7 ps TNS -430.9 ps, hold WNS -10.5 ps TNS -10.5 ps, 0 slew violations
   ECO after fast: setup WNS 125.0 ps TNS 0.0 ps, hold WNS -21.1 ps TNS -98.7 ps, 0 slew violations
   ECO clock report: register mean 629.1 ps, 1622 port registers from -32.1 to 25.4 ps of it

Slew is closed on the fresh extraction, and the port registers stay within 32.1 ps of the mean.
Setup and hold are not: the repair read +11.9 ps and +15.0 ps, the new routing -36.7 ps and
-21.1 ps. Two causes were read from the result:

- The repair ran on stale parasitics for every clock net that the clock stage had edited. The
  extracted parasitics are read again after the clock stage, and they hold each edited net as it
  was: a new load on it is read as if it stood at the driver, and a new net has no wire. The
  repair thus saw the fanned-out branches early and fast. The hold misses after routing are on
  registers of lookup port 0's entries behind those nets (``u_lookup0.g_entry[1].tag[15]/SI`` at
  -21.1 ps at FF). The first round's clock edits were read the same way, which accounts for part
  of what its routing took back.
- The fan-out did not bring the late registers forward. The clock report of this result
  (``make -C flow clock-report`` on it, scratch) reads register skew 276.4 / 221.9 / 193.2 ps at
  SS / TT / FF, against 234.0 / 184.8 / 160.5 before, and the latest register at 785.9 ps at SS
  against 740.6. The extra level costs a buffer, and the wire from the driver to the groups
  stays about as long, since the groups' loads are themselves leaf buffers spread over the
  entry's 170 um. Lookup port 0's entry 4 is now the latest (its level-3 net, 9 loads over 75 um,
  was not fanned out), and scheduler 0's picks from it lead the setup misses (-31.6 ps), beside
  ``upd_sts_ready`` into two clock gate enables (-37.6 ps), a new class of this round.

The third round (``bled_ipt_eco_3``) repairs on this result's extraction without the clock
stage, so that no net is read stale.
