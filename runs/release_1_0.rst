Release 1.0: one clean build signs off both levels
===================================================

``make signoff`` of commit 5c23d44 ran from a clean clone with an empty build folder on this
machine (15 cores, 47 GB), started at 21:42:58 on 2026-12-27 and ended at 01:38:31 on 2026-12-28,
with the schedule of the root ``Makefile``: at most 15 threads at once. The bank part of the run
is named ``ipt_bank_release_1_0`` and the top part ``bled_ipt_release_1_0``. Stage times come
from that run's ``build/schedule.csv``, verdicts from its stage logs
(``runs/ipt_bank_release_1_0_signoff.txt``, ``runs/bled_ipt_release_1_0_signoff.txt``,
``runs/release_1_0_checks.txt``).

Result: both levels give SIGNOFF PASS, the bank with 29 checks and the top with 30 (``levels``
and ``goals`` among them, ``record`` 21 of 21), every project check passes, and ``make
signoff`` ended with status 0 after 3 hours 56 minutes. ``signoff run --release`` on each level
of this build (below) gives SIGNOFF PASS at both levels as well. The layout equals that of the second clean build
(commit 5f6eb3b) byte for byte, at every stage.

.. list-table:: Stages of the release build (``build/schedule.csv``)
   :header-rows: 1
   :widths: 22 9 12 12 45

   * - Stage
     - Threads
     - Start
     - Wall time
     - Result
   * - ``bank-clock-tree``
     - 6
     - 21:42:58
     - 405 s
     - bank to its clock tree, early views
   * - ``top-place``
     - 1
     - 21:49:43
     - 526 s
     - top synthesized, floorplanned and placed on the early views, port registers under their pins
   * - ``bank``
     - 14
     - 21:49:43
     - 3,493 s
     - bank routed, its one-round ECO (routing only the nets it changes), views one corner a
       session, scan shift and audit
   * - ``top-clock-tree``
     - 8
     - 22:47:56
     - 1,219 s
     - top clock tree with balancing, repair and global route, on the finished bank's views
   * - ``bank-signoff``
     - 6
     - 22:47:56
     - 1,334 s
     - SIGNOFF PASS, 29 checks
   * - ``top-route``
     - 14
     - 23:10:10
     - 2,313 s
     - detailed route, 0 violations
   * - ``top-finish``
     - 8
     - 23:48:43
     - 90 s
     - fill, final report, GDS
   * - ``top-eco``
     - 14
     - 23:50:13
     - 3,987 s
     - post-route ECO, two passes of ``route_eco.tcl`` (the first left two misses of 0.1 and
       0.2 ps), each routing only the nets it changed
   * - ``top-views``
     - 8
     - 00:56:40
     - 98 s
     - the top's views, one corner a session
   * - ``top-signoff``
     - 9
     - 00:58:18
     - 2,413 s
     - SIGNOFF PASS, 30 checks
   * - ``checks``
     - 6
     - 00:58:18
     - 1,939 s
     - every own check passes, the reorder-buffer sweep at depths 14 and 24 included

The build took 3 hours 55 minutes 33 seconds of wall time (14,133 s), within the 5 hours set for
it; the second clean build of the same flow took 4 hours 3 minutes. No stage ran on more
threads than its row says, and the rows that overlap add to 15 at most (``bank`` 14 with
``top-place`` 1; ``top-clock-tree`` 8 with ``bank-signoff`` 6; ``top-signoff`` 9 with
``checks`` 6). The longest stages are the top's two ECO passes (66 min on 14 threads), the bank
(58 min on 14 threads) and the top's sign-off (40 min, most of it DRC).

Repeatability
-------------

The second clean build (commit 5f6eb3b, ``runs/clean_build_2.rst``) is the development run of
this flow: the flow of commit 5c23d44 differs from it only by the four old ECO rounds, which took
no part in either build, by comment lines, and by the bench's twin-release case, which the layout
does not read. Every database, view and final layout of the release build equals that build's
(``md5sum``): the SPEF files differ only in their ``*DATE`` line, the synthesized netlists only in
the clone's path in their source attributes, and the GDS files in their header's date, while
``strmcmp`` (KLayout) finds them equal (status 0; it returns 1 on two layouts that differ).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Result
     - Release build and clean build 2
     - Comparison
   * - bank placement, clock tree, global route (``3_place.odb`` to ``5_1_grt.odb``)
     - ``816fc51a1a3e``, ``bf38234107e6``, ``48d0e2820b5f``
     - identical
   * - bank early views (LEF, slow, fast, typical Liberty)
     - LEF ``189f61751486``
     - identical
   * - bank final DEF after its ECO
     - ``13044d4fc297``
     - identical
   * - bank final views (LEF, three Liberty views)
     - slow ``59f1392db4e1``
     - identical
   * - bank final GDS
     - differ in bytes (header date)
     - equal by ``strmcmp``
   * - top synthesis, floorplan, placement (1 thread)
     - ``3_place.odb`` ``8bb3583ef606``
     - identical
   * - top clock tree and global route (8 threads)
     - ``4_cts.odb`` ``d5a08f9b5a4b``, ``5_1_grt.odb`` ``8df4d9113a17``
     - identical
   * - top detailed route (14 threads) and finished layout
     - ``5_2_route.odb`` ``7be82bd8c06b``, ``6_final.def`` ``b09bcf477673``
     - identical
   * - top after the first ECO pass (14 threads)
     - ``6_final.def`` ``3867a392f677``
     - identical
   * - top after the second ECO pass, final database and netlist
     - ``6_final.def`` ``3c54bdffa988``, ``final.odb`` ``76bdf62bf4b4``, ``final.v``
       ``0623ef149ee5``
     - identical
   * - top views (LEF, three Liberty views)
     - slow ``1ea69a49917d``
     - identical
   * - top final GDS
     - differ in bytes (header date)
     - equal by ``strmcmp``

So every stage of the flow repeated exactly at its fixed thread count, the top's post-route ECO
included, which had no development run to compare with when clean build 2 was recorded. Checksums
are the first 12 hex digits of the MD5.

The top's post-route ECO
------------------------

Both passes ran on 14 threads and routed only the nets they changed. Figures are the ECO's own
(``ECO ...`` lines of the stage log), on the placement estimates before routing and on a fresh
extraction after it, and equal clean build 2's:

.. code-block:: text

   ECO before slow: setup WNS -48.6 ps TNS -1668.9 ps, hold WNS 18.3 ps TNS 0.0 ps, 23 slew violations
   ECO before fast: setup WNS 228.5 ps TNS 0.0 ps, hold WNS -6.3 ps TNS -10.7 ps, 14 slew violations
   ECO repaired slow: setup WNS 47.7 ps TNS 0.0 ps, hold WNS 12.9 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 260.6 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps, 0 slew violations
   ECO: 962 new or resized cells: ...
   ECO: 1396 nets changed or moved, their wires destroyed: ...
   ECO after slow: setup WNS -0.1 ps TNS -0.1 ps, hold WNS 14.9 ps TNS 0.0 ps, 0 slew violations
   ECO after fast: setup WNS 262.5 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps, 0 slew violations
   ECO before slow: setup WNS -0.1 ps TNS -0.1 ps, hold WNS 12.1 ps TNS 0.0 ps, 0 slew violations
   ECO before fast: setup WNS 265.5 ps TNS 0.0 ps, hold WNS -0.2 ps TNS -0.2 ps, 0 slew violations
   ECO repaired slow: setup WNS 50.1 ps TNS 0.0 ps, hold WNS 12.1 ps TNS 0.0 ps, 0 slew violations
   ECO repaired fast: setup WNS 265.5 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps, 0 slew violations
   ECO after slow: setup WNS 10.5 ps TNS 0.0 ps, hold WNS 12.0 ps TNS 0.0 ps, 0 slew violations
   ECO after fast: setup WNS 265.2 ps TNS 0.0 ps, hold WNS 10.7 ps TNS 0.0 ps, 0 slew violations

Sign-off of both levels
-----------------------

``signoff run signoff/ipt_bank.toml -j 6`` of the stage ``bank-signoff`` (run
``ipt_bank_release_1_0``, ``runs/ipt_bank_release_1_0_signoff.txt``) and ``signoff run
signoff/bled_ipt.toml -j 9`` of the stage ``top-signoff`` (run ``bled_ipt_release_1_0``,
``runs/bled_ipt_release_1_0_signoff.txt``):

::

   SIGNOFF PASS ipt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bled_ipt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs equal those of clean build 2 in every digit that ``signoff`` prints
(``figures:`` lines). Margins against the aims of +10 ps of setup at SS and +5 ps of hold at FF:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Bank (``ipt_bank_release_1_0``)
     - Top (``bled_ipt_release_1_0``)
   * - Setup at SS / TT / FF
     - +12.6 / +57.3 / +79.4 ps (``cmd_payload`` into ``u_engine.moved_payload``)
     - +10.5 / +193.9 / +264.5 ps (lookup port 0's entry into ``u_scheduler0.oldest_bank``)
   * - Hold at SS / TT / FF
     - +24.2 / +12.9 / +6.2 ps (``cmd_key`` into ``u_engine.access_key``)
     - +10.0 / +10.8 / +10.1 ps
   * - Port registers from the mean, SS / TT / FF
     - 15.3 / 10.6 / 11.8 ps (limit 50)
     - 39.7 / 36.2 / 33.8 ps (limit 50)
   * - Register clock-pin slew at TT
     - 43.8 ps (limit 60)
     - 49.7 ps (limit 60)
   * - Worst signal slew at SS
     - 258.3 ps (limit 320)
     - 299.2 ps at ``pass_repeater_12415/A`` (limit 320)
   * - Static drop, ``VDD`` / ``VSS``
     - 0.23% / 0.22% (limit 0.5%)
     - 1.81% / 1.78% (limit 2.5%)
   * - Power, workload at TT
     - 38.1 mW
     - 201.7 mW, each bank counted at 20.91 mW
   * - Cells
     - 14,940 synthesized, 17,247 final without fill and taps
     - 26,294 synthesized, 41,318 final without fill, taps and banks

The project's own checks
------------------------

From the stage ``checks`` (``runs/release_1_0_checks.txt``), all passing:

* Scan shift: bank 4 of 4 chains pass, the broken copy fails chain 1; top 41 of 41 chains pass
  (through the banks), the broken copy fails chain 33.
* Scan isolation: passes at both levels; the broken top fails with one finding.
* Cell audit of the top: 41,318 cells, 0 outside the approved list, SLVT 1.7% (the bank's audit,
  17,247 cells, 0 outside, SLVT 5.5%, runs in the stage ``bank``).
* Clock report: top registers 509.3 to 717.5 ps at SS, skew 208.3 / 170.6 / 149.1 ps at SS / TT /
  FF; worst register clock-pin slew 58.6 / 49.7 / 46.9 ps; no clock-tree slew over a limit at
  either level. Bank registers 247.2 / 187.9 / 155.4 ps after the clock pin, skew 35.9 / 27.7 /
  24.5 ps.
* Flat timing across both levels: met in both modes at every corner, setup +8.5 ps at SS and hold
  +8.1 ps (SS), +13.7 ps (TT) and +10.1 ps (FF) in func.
* Four-state reset: passes (496 ``clk`` and 46 ``mgmt_clk`` edges).
* Reorder-buffer sweep: passes at depth 14 (1.868 lookups per cycle) and 24 (1.9877), the
  backpressure run passing at both depths with the bench of commit 4b6471e.

Release bars: ``signoff run --release``
---------------------------------------

After the build, ``signoff run signoff/ipt_bank.toml --release -j 6`` and ``signoff run
signoff/bled_ipt.toml --release -j 8`` ran on it side by side, each with its own output folder
(``runs/ipt_bank_release_1_0_release_check.txt``, ``runs/bled_ipt_release_1_0_release_check.txt``):

::

   SIGNOFF PASS ipt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bled_ipt: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports are marked as release runs with no check left unrun, and their figures equal those
of the build's own sign-off. The bank's took 22 min, the top's 47 min on 8 threads.

The update port's input path
----------------------------

The layout of record before the one-pass flow (``bled_ipt_signoff_8``) ran ``upd_cmd_data`` 400 ps
of budget, about 74 ps of pin wire and 487 ps of repeaters and port buffer to
``u_update.port_key``, and met setup at SS by +2.2 ps only with 24 ps of useful skew, a clock
delay named by instance (``runs/bled_ipt_eco_4.rst``). In this build the port registers stand
under their pins (``fences.tcl``) and the pin wire is left to the router, so the worst
``upd_cmd_data`` path at SS, read on the final database and its extraction by ``make -C flow
port-paths`` (``runs/bled_ipt_release_1_0_port_paths.txt``), is one wire and one buffer:

.. code-block:: text

   PATHS SS upd_cmd_data*: slack +277.9 ps, upd_cmd_data[33] -> u_update.port_key[33]$_DFF_P_/D
                         400.0  990.8 ^ input external delay
        1   30.0  248.1  119.3 1110.1 ^ upd_cmd_data[33] (in)
        1    0.9   20.7   47.3 1157.4 ^ input871/Y (BUFx2_ASAP7_75t_L)
                   20.7    0.1 1157.6 ^ u_update.port_key[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

The other input groups' worst paths at SS: ``upd_cmd_valid`` +60.4 ps, ``lk0_req_*`` +54.7 ps,
``lk1_req_*`` +71.6 ps and ``pt_in_data`` +193.8 ps, each into its first register. This reading
is the project's, on the same database and extraction as sign-off, and not a sign-off figure. The script
stops with an error on a port group that matches no port (tried with ``PATHS_FROM=nosuchport*``);
its stops on a missing input file and on a group with no timed path were not tried.

Hand-off
--------

``make handoff`` on this build (``TOP_THREADS=1``, beside the two ``--release`` runs) ran in
2 min 32 s: the top's views written again one corner a session, 36 files packed in
``build/handoff`` with their ``MANIFEST`` (``runs/handoff_MANIFEST.txt``), ``VIEW CHECK PASS`` on
both levels, both audits passing, and the three broken copies of the top's views failing as they
must. Against the package of clean build 2 only the GDS files (header date) and the SPEF files
(``*DATE`` line) have other checksums. ``doc/handoff.rst`` takes its figures from this build.

Weaknesses that stay
--------------------

Listed in ``signoff/pending`` with their causes; the release goes out with them:

* Register skew of 208.3 ps at SS in the top: lookup port 0's entry registers stand spread along
  the band, and one BUFx8 drives about 150 um of one entry's clock (``clk_leaf_split_77/A`` at
  274.1 ps of slew at SS, within the design's 320 ps limit).
* About 4,900 hold buffers in the top, against the plan's 1,500, most on the pass-through stage 1
  inputs and on scan hops between branches.
* 93 top and 78 bank registers with an enable but no clock gate.
* The top's ECO needs two passes, since routing takes back about 48 ps of the setup that the
  repair reads on estimates; the first pass left 0.1 ps of setup and 0.2 ps of hold.

Landing checks
--------------

``.ci/run`` on a clean clone of commit 5088f3e (this build's records, the port-path script and
the renewed documents on top of 5c23d44), with an empty build folder and an empty ``HOME``,
ended with status 0 in 23 minutes on 6 cores.
