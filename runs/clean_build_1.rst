First clean build: the bank signed off in one pass, the schedule measured to the top's clock tree
==================================================================================================

``make signoff`` of commit 10b99ea ran from a clean clone with an empty build folder on this
machine (15 cores, 47 GB), with the schedule of that commit: the bank and the top's placement side
by side, then the bank's sign-off beside the top's clock tree and global route. Each stage's wall
time comes from that run's ``build/schedule.csv``. The bank part of the run is named
``ipt_bank_clean_1``.

.. list-table:: Stages of the first clean build
   :header-rows: 1
   :widths: 24 10 16 16 34

   * - Stage
     - Threads
     - Start
     - Wall time
     - Result
   * - ``bank-clock-tree``
     - 6
     - 03:48:31
     - 665 s
     - bank to its clock tree, early views
   * - ``top-place``
     - 8
     - 03:59:36
     - 797 s
     - top synthesized, floorplanned and placed on the early views
   * - ``bank``
     - 6
     - 03:59:36
     - 7,813 s
     - global route 3.5 min, detailed route 59 min, one-round ECO 59 min, views and checks
   * - ``bank-signoff``
     - 6
     - 06:09:49
     - 2,164 s
     - SIGNOFF PASS, 28 checks (``runs/ipt_bank_clean_1_signoff.txt``)
   * - ``top-clock-tree``
     - 8
     - 06:09:49
     - 78 s
     - stopped by hand (see below)

The bank
--------

The bank of the clean build is the bank of run ``ipt_bank_eco_7`` again, which was made by the
same scripts on the same thread count: its one-round ECO routed the changed nets incrementally and
ended at setup +0.2 ps at SS and hold +6.4 ps at FF on its own extraction, then +12.6 ps at SS
after the flavour swaps. Its sign-off gives SIGNOFF PASS with 28 checks passed, ``record``
among them (the figures lie within 2% of ``runs/signoff.csv``): setup +12.6 ps, hold +6.2 ps,
38.11 mW, 2,822.9 um2 of cells, 17,247 placed cells, IR drop 0.23%, no DRC violation. The bank
is therefore signed off from a clean build by the one-pass flow.

The top
-------

The top's clock-tree stage began by synthesizing and placing the top again. The ``bank`` stage
ends with ``bank-views``, which depended on ``bank-early-views`` and so wrote the early views
again at 06:07, and the flow redoes the top's synthesis whenever one of its libraries is newer
than its result. The stage was stopped after 78 s, since this top (commit 10b99ea) carries the
port wires and the BUFx4 pass-through repeaters that trials 3 and 4 replace
(``runs/bled_ipt_onepass_3.rst``), and the machine's threads went to trial 4. Since commit
4cea98e the early views are written again only when the content of their inputs changes.

What the run shows for the schedule
-----------------------------------

The bank on 6 threads took 130 minutes, of which the top's placement needed 13 beside it, and
was the longest stage: with the rest estimated from the trials the build would have taken about
5.6 hours. Commit 4cea98e runs the bank on 14 threads and the top's placement on 1 beside it
(about 4.8 hours, estimated). The top's placement on 1 thread took 17 minutes and put all 45,819
instances where it put them on 8 (trial 4's placement, compared instance by instance, run
``bled_ipt_onepass_6``). Neither the top's stages at 14 threads nor the whole schedule have
been measured in one run.
