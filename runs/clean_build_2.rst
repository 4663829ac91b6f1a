Second clean build: both levels built in one pass in 4 hours, the top signed off but for its record row
===========================================================================================================

``make signoff`` of commit 5f6eb3b ran from a clean clone with an empty build folder on this
machine (15 cores, 47 GB), started at 15:53 and ended at 19:56, with the schedule of the root
``Makefile``: at most 15 threads at once. The bank part of the run is named ``ipt_bank_clean_2``
and the top part ``bled_ipt_clean_2``. Stage times come from that run's ``build/schedule.csv``,
verdicts from its stage logs (``runs/ipt_bank_clean_2_signoff.txt``,
``runs/bled_ipt_clean_2_signoff.txt``, ``runs/clean_build_2_checks.txt``).

Result: the bank gives SIGNOFF PASS with 29 checks. The top passes 29 checks, among them slack,
clocks, electrical, routing, LVS, DRC, IR, power, equivalence, the bench and the mutants, and
fails ``record`` alone: the top's figures in ``runs/signoff.csv`` were those of the old top of
record (run 11 after four ECO rounds), whose wire length (1.1608e6 um) lies 7.6% from this
layout's (1.0724e6 um), against 2%. Of the project's own checks, all pass but the reorder-buffer
sweep, whose backpressure run fails at ``ROB_DEPTH`` 24 on a precondition of the bench (below).
``make signoff`` therefore ended with status 2, and release 1.0 was not made from this build.

.. list-table:: Stages of the second clean build (``build/schedule.csv``)
   :header-rows: 1
   :widths: 22 9 12 12 45

   * - Stage
     - Threads
     - Start
     - Wall time
     - Result
   * - ``bank-clock-tree``
     - 6
     - 15:53:02
     - 474 s
     - bank to its clock tree, early views
   * - ``top-place``
     - 1
     - 16:00:56
     - 609 s
     - top synthesized, floorplanned and placed on the early views
   * - ``bank``
     - 14
     - 16:00:56
     - 3,696 s
     - bank routed, its one-round ECO, views one corner a session, checks
   * - ``top-clock-tree``
     - 8
     - 17:02:32
     - 1,353 s
     - top clock tree with balancing, repair and global route, on the finished bank's views
   * - ``bank-signoff``
     - 6
     - 17:02:32
     - 1,601 s
     - SIGNOFF PASS, 29 checks
   * - ``top-route``
     - 14
     - 17:29:13
     - 2,338 s
     - detailed route (37 min of it), 0 violations
   * - ``top-finish``
     - 8
     - 18:08:11
     - 90 s
     - fill, final report, GDS
   * - ``top-eco``
     - 14
     - 18:09:41
     - 3,968 s
     - post-route ECO, two passes of ``route_eco.tcl`` (the first left two misses)
   * - ``top-views``
     - 8
     - 19:15:49
     - 91 s
     - the top's views, one corner a session
   * - ``top-signoff``
     - 9
     - 19:17:20
     - 2,346 s
     - SIGNOFF FAIL on ``record`` alone, 29 checks passed
   * - ``checks``
     - 6
     - 19:17:20
     - 1,834 s
     - all own checks pass but the reorder-buffer sweep at depth 24

The build took 4 hours 3 minutes of wall time (14,604 s), within the 5 hours set for it. The
longest stages are the bank on 14 threads (62 min), the top's two ECO passes (66 min) and the
top's sign-off (39 min, most of it DRC).

Repeatability
-------------

The development runs of the same flow, at the same thread counts where they differ from the
schedule's as stated, gave the same databases byte for byte (``md5sum``), and the GDS files
compare equal by ``strmcmp`` (KLayout), which returns 1 on two layouts that differ (tried on the
bank of an earlier commit):

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Result of the clean build
     - Development run
     - Comparison
   * - bank views (LEF, slow, fast, typical Liberty)
     - bank of run ``ipt_bank_eco_7`` (6 threads)
     - identical files
   * - bank final DEF
     - bank of run ``ipt_bank_eco_7``
     - identical (``13044d4f...``)
   * - bank final GDS
     - bank of run ``ipt_bank_eco_7``
     - differ in bytes (the GDS header holds its date), equal by ``strmcmp``
   * - top floorplan, placement (1 thread), clock tree and global route (8 threads)
     - trial ``bled_ipt_onepass_4`` (placement on 8 threads)
     - identical databases
   * - top detailed route (14 threads)
     - trial ``bled_ipt_onepass_4`` (8 threads)
     - identical database
   * - top finished layout before its ECO (DEF, GDS)
     - trial ``bled_ipt_onepass_4``
     - identical DEF, GDS equal by ``strmcmp``
   * - top after its ECO passes
     - none: no development run of this commit's ECO exists
     - not compared

So the top that the trials of ``runs/bled_ipt_onepass_7.rst`` were run on is the top that the
clean build makes, and detailed routing of the top gave the same result on 8 and 14 threads. The
one part not yet compared is the ECO of commit 5f6eb3b, whose split of every register of a slow
clock net that also feeds buffers ran for the first time in this build.

The top's post-route ECO
------------------------

Both passes ran on 14 threads and routed only the nets they changed. Figures are the ECO's own
(``ECO ...`` lines of the stage log), on the placement estimates before routing and on a fresh
extraction after it:

.. list-table::
   :header-rows: 1
   :widths: 26 17 17 20 20

   * - Point
     - Setup WNS at SS
     - Hold WNS at FF
     - Slew violations (SS / FF)
     - Port registers from the mean
   * - before the first pass
     - -48.6 ps
     - -6.3 ps
     - 23 / 14
     - 42 beyond 50 ps (trial 4)
   * - first pass, repaired (estimates)
     - +47.7 ps
     - +12.0 ps
     - 0 / 0
     - within 39.7 ps (14 slow leaves split, 19 delay buffers shed)
   * - first pass, routed
     - -0.1 ps (1 endpoint)
     - -0.2 ps (1 endpoint)
     - 0 / 0
     - -39.6 to +38.4 ps
   * - second pass, repaired (estimates)
     - +50.1 ps
     - +12.0 ps
     - 0 / 0
     - within 39.6 ps (15 leaves split)
   * - second pass, routed
     - +10.5 ps
     - +10.7 ps
     - 0 / 0
     - -39.4 to +38.6 ps

The first pass made 962 new or resized cells and routed 1,396 nets again, the second 230 and 333.
Routing took back about 48 ps of the setup that each repair had on estimates, as in the trials.

The top's sign-off
------------------

``signoff run signoff/bled_ipt.toml -j 9`` of the stage ``top-signoff`` (run ``bled_ipt_clean_2``):

::

   PASS  slack        36 of 36 items passed, 322 s
   PASS  clocks       16 of 16 items passed, 1145 s
   PASS  electrical   13 of 13 items passed, 321 s
   PASS  drc          3 of 3 items passed, 2341 s
   FAIL  record       20 of 21 items passed, 0 s
           fail wire_length_um: 1.0724e+06, recorded as 1.1608e+06 (within 2.32e+04)
   figures: ... synth_cells=26294 die_area_um2=1.5174e+05 core_area_um2=1.5174e+05 cell_area_um2=7427.3
   wire_length_um=1.0724e+06 power_mw=201.67 period_ns=1 setup_slack_ns=0.010478
   hold_slack_ns=0.010021 timed_endpoints=36174 exceptions=14 excepted_endpoints=438 max_delays_ns=11
   SIGNOFF FAIL bled_ipt (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Sign-off setup is +10.5 ps at SS and hold +10.0 ps at FF, against the aims of +10 and +5 ps. The
top's ECO read hold 0.7 ps better than sign-off here, where the earlier trials saw up to 5.5 ps.
The bank's sign-off of the same build: setup +12.6 ps, hold +6.2 ps, 38.1 mW, the same figures as
``ipt_bank_clean_1``, since the bank is the same layout.

The project's own checks
------------------------

From the stage ``checks`` (``runs/clean_build_2_checks.txt``):

* Scan shift: bank 4 of 4 chains pass, the broken copy fails chain 1; top 41 of 41 chains pass
  (through the banks), the broken copy fails chain 33.
* Scan isolation: passes at both levels; the broken top fails with one finding.
* Cell audit of the top: 41,318 cells, 0 outside the approved list, SLVT 1.7%.
* Clock report: top registers 509.3 to 717.5 ps at SS, skew 208.3 / 170.6 / 149.1 ps at SS / TT /
  FF (275.8 ps at SS in the old top of record); worst register clock-pin slew 58.6 / 49.7 / 46.9 ps
  at SS / TT / FF.
* Flat timing across both levels: met in both modes at every corner, setup +8.5 ps at SS and hold
  +8.1 ps (SS) and +10.1 ps (FF) in func.
* Four-state reset: passes (496 clk and 46 mgmt_clk edges).
* Reorder-buffer sweep: depth 14 passes (1.868 lookups per cycle); depth 24 reaches 1.9877 in the
  workload run and its backpressure run fails with ``BENCH FAIL ... bench: the chain of three moves
  is too short to fill the buffers``.

The sweep's failure is in the bench, not the design. The backpressure run's twin-release case
holds one bank with a 32-move insert (214 cycles) and another with an insert of a three-move chain
(40 cycles), and fills both ports' reorder buffers while both are held; the bench checks first that
the short hold is long enough for that (span - 12 > 8 + ``ROB_DEPTH``), which is 28 > 32 at depth
24. The case and its check came with the bench of commit 18d55ca, after the sweep had last passed
(commit 92c5c48), and the sweep had not run since.

Weaknesses seen in this build
-----------------------------

* The top's clock tree has buffer inputs with slow edges: 274.1 ps at SS and 267.6 ps at TT at
  ``clk_leaf_split_77/A``, within the design's 320 ps limit but far above the 60 ps of the register
  clock pins. Register clock pins and sign-off's clock checks pass. Read from the final database:
  the pin's net, ``clknet_3_1_0_u_lookup0.g_entry[3].request_clk``, is driven by a BUFx8 at
  x = 131.7 um and feeds three leaf buffers at x = 272.6 to 280.2 um and a resizer buffer at
  171.0 um, so about 150 um of clock wire hang on one BUFx8: lookup port 0's entry registers stand
  along the band, the cause of the register skew listed in ``signoff/pending``.
* About 4,900 hold buffers in the top (instances named ``hold*`` in its final netlist), against the
  plan's 1,500 (``signoff/pending``, row ``bled_ipt_hold_buffers``).
* The top's ECO needs two passes, since routing takes back about 48 ps of the setup that the
  repair reads on estimates.

Release bars on this layout
---------------------------

With the bench of commit 4b6471e and the renewed ``runs/signoff.csv``, ``signoff run
signoff/bled_ipt.toml --release -j 14`` of commit 91d75c8's configuration on this build's layout
gives ``SIGNOFF PASS bled_ipt: 30 passed`` (``runs/bled_ipt_clean_2_release_check.txt``): the
checks of the stage ``top-signoff``, ``record`` now among them (21 of 21), and ``levels``,
``goals``. The flow of commit 91d75c8 differs from 5f6eb3b's only by the four ECO rounds that
took no part in the build and two comment lines. This is a check of the release bars on this
layout, not a clean build of one commit, so it does not sign the design off.

Hand-off from this build
------------------------

``make handoff`` on this build (commit 5f6eb3b) ran in 2 min 32 s: the top's views written again
one corner a session, 36 files packed in ``build/handoff`` with their ``MANIFEST``, ``VIEW CHECK
PASS`` on both levels, and the three broken copies of the top's views failing as they must. The
package is not the release's and is not committed; it shows that the target serves the one-pass
flow's result.

What follows
------------

* ``runs/signoff.csv`` takes the top's figures of this layout, written by
  ``signoff run signoff/bled_ipt.toml --only size,routing,power,slack,exceptions,constrained,bench,sdc,goals
  --record`` on this build (16 figures: wire length 1.07242e6 um, setup +10.478 ps, hold
  +10.021 ps, 201.673 mW among them). That run measured no die area, so its ``goals`` row ended in
  an error and the goal was not judged there (the full sign-off of the build passed it); the cell
  area stays at the old top's recorded 7,416.23 um2, 0.15% from this layout's 7,427.3 um2.
* The bench's twin-release case now builds a chain of as many moves as the configured depth needs
  (commit 4b6471e): three at depth 14, where the bench runs as before, and four at depth 24,
  whose hold of 46 cycles fills the buffers. ``tests/rob_sweep/run.sh`` on that commit passes at
  both depths (1.868 and 1.9877 lookups per cycle, both backpressure runs passing), and a bench
  forced to three moves at depth 24 still fails the precondition. ``signoff run
  signoff/bled_ipt.toml --only lock,design,bench`` passes on it (16 of 16 bench items).
* Release 1.0 is to be made from a clean build of the commit that carries both.
