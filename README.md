# Bled-IPT

Bled-IPT is the NIC's remote-page translation table. It maps a 48-bit key (16-bit address-space
ID and 32-bit virtual page number) to a remote node and frame, and holds 8,192 entries in eight
bank partitions of a two-choice cuckoo hash, each bank with six `fakeram_256x64` macros. Two
lookup ports answer one request a cycle each, in order, an update port inserts and deletes with
up to 32 moves, and a register port on its own clock controls the table. A 576-bit pass-through
bus crosses the block in two flop stages. The block is built on ASAP7 with the yield-approved
cell list at 1.0 GHz.

**Status: the mended design (RTL of commit f853cd1, flow of commit 5f0006b) is laid out and
signed off at both levels from one build.** The RTL mends three faults of release 1.0
(`runs/mends_1_0.rst`): a table clear no longer waits for the status port (the update port holds
up to 16 commands whose statuses have not left, in an order ring), an error injection no longer
revives an uncorrectable slot and a key found in two places gives the first match whole, and the
register core takes no request for 32 cycles after a core reset, so a short reset cannot reload
the read data under the management side's capture. Each has a test in the bench that fails on
release 1.0 and passes on the mend. Both levels were built by the committed flow's stages from an
empty build folder in a clone of commit 3777c55 (runs `ipt_bank_mends_3` and `bled_ipt_mends_3`,
`runs/mends_1_0.rst`, The build of record): the bank gives SIGNOFF PASS with 29 checks (setup
+12.7 ps at SS, hold +4.0 ps at FF, its figures equal to those recorded by run `ipt_bank_mends`),
the top gives SIGNOFF PASS with 29 checks (setup +9.8 ps at SS, 0.2 ps
under the plan's aim of +10 ps, hold +6.1 ps at FF in shift, `record` writing its figures in place
of release 1.0's), and every project check passes on that build (`runs/mends_3_checks.txt`).
No ECO script or metal patch was written for the mends: the top's post-route ECO is the flow's
own `flow/bled_ipt/route_eco.tcl`, run in the build, so nothing of the kind stays outside the
flow. One figure of release 1.0 does not hold: the sustained workload at `ROB_DEPTH` 24 gives
1.9869 lookups per cycle against release 1.0's 1.9877 (1.988), a listed miss; at depth 14 it
gives 1.8679 (1.868). The mended dispatcher finishes the bench's 4,096-key fill 135 cycles
sooner, which moves the workload's start against the ports' alternating priority; the same RTL
with the start one cycle later gives 1.8599 and 1.9853, so the figure moves by more than that
with the alignment alone. The mended design is not yet tagged as a release.

The bench changed after that build (commit 63c022e): the registers run compares `STATUS` during
the clear after reset with its reset value and reads every matrix row after reset, the reference
model keeps its own copy of the interface's reset matrix, and the hash run ends with the
complement of its random matrix and long inserts in every bank. `signoff run --only
lock,design,bench,coverage,mutants` passes with it at both levels (runs `bled_ipt_fn_4` and
`ipt_bank_fn_4`, `runs/fn_4_checks.txt`); the sign-off of record ran the bench of commit 3777c55,
and the present bench has not been run on the final netlists (`gatesim`).

**Release 1.0 (tag `v1.0`, commit 5c23d44), signed off at both levels from one clean
build.** `make signoff` of commit 5c23d44 from a clean clone with an empty build folder
(`runs/release_1_0.rst`) built both levels with the one-pass flow in 3 hours 56 minutes on this
machine, with at most 15 threads at once, and ended with status 0: the bank gives SIGNOFF PASS
with 29 checks (run `ipt_bank_release_1_0`: setup +12.6 ps at SS, hold +6.2 ps at FF) and the top
SIGNOFF PASS with 30 checks (run `bled_ipt_release_1_0`: setup +10.5 ps at SS, hold +10.1 ps at FF
and +10.0 ps at SS, every port register within 39.7 ps of the mean, register clock-pin slew
49.7 ps at TT, no pin over the slew limit, DRC, LVS, IR drop, power, equivalence, bench, mutants
and `record` passing). Every project check passes on that build: scan shift through every chain
and the broken chains, scan isolation and its broken copy, clock reports, flat timing across both
levels in both modes at every corner, cell audit, four-state reset and the reorder-buffer sweep
at depths 14 and 24. `signoff run --release` on each level of that build gives SIGNOFF PASS (bank 29 checks, top 30 checks, both marked as release runs). The build's databases, views and final layouts equal those
of the second clean build byte for byte at every stage (GDS equal by `strmcmp`), so the flow
repeats exactly at its fixed thread counts. Still short of the plan, and listed in
`signoff/pending`: about 4,900 hold buffers in the top against 1,500, register skew of 208.3 ps
at SS (lookup port 0's entry registers spread along the band), and registers with an enable but
no clock gate.

The one-pass flow: the bank's post-route ECO is one round that routes only the nets it changes
(run `ipt_bank_eco_7`). The top is placed while the bank routes, on views written from the bank's
clock tree, with each lookup and update bus's port registers placed under its pins; from the
clock tree on it reads the finished bank's views. Its tree stage balances the port registers'
branches, and one post-route ECO found by query (`flow/bled_ipt/route_eco.tcl`, run twice when
the first pass leaves a miss) splits slow clock leaves, moves port register branches by edits
that leave the long clock nets above them as they are, routes the south input wires over the
slew limit again at double spacing, and repairs setup with 50 ps of margin and hold with 12 ps,
since routing takes back about 48 ps of the setup that the repair reads on estimates. The trials
that led there are in `runs/bled_ipt_onepass_1.rst`, `runs/bled_ipt_onepass_3.rst` and
`runs/bled_ipt_onepass_7.rst`. The clean builds' databases before the top's ECO are byte for
byte those of the development trials (`runs/clean_build_2.rst`, Repeatability), and the release
build's equal the second clean build's through the ECO (`runs/release_1_0.rst`).

The older top of record (run 11 after four ECO rounds, commit aaccdea, SIGNOFF PASS in
`bled_ipt_signoff_8`) was placed on the views of an earlier bank and closed by rounds that each
reacted to the last one's result; no committed flow makes it, and its records stay in `runs/`.

![Routed top of the mended design after its post-route ECO, build of record (commit 3777c55, run bled_ipt_mends_3): eight banks in two rows facing the central band](runs/bled_ipt_route.png)

## Targets and measured results

Each figure names the commit of the design it was measured on and the run that made it (runs
are described in `runs/`, with their table in `runs/runs.csv`). Figures before routing use the
flow's own estimates. Paths through `fakeram_256x64` rest on its typical-only view, so their
timing and power are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sustained lookups per cycle (one insert every 64 cycles) | at least 1.8 | 1.8679 (ROB_DEPTH 14, the bench's `FIGURE lookups_per_cycle` in sign-off; release 1.0: 1.868) | 3777c55, run `bled_ipt_mends_3` |
| Workload on the RTL at ROB_DEPTH 24 | at least 1.8 | 1.9869, and the backpressure run at depth 24 passes; a listed miss against release 1.0's 1.988 (1.9877), which was to hold | 3777c55, `tests/rob_sweep/run.sh` in stage `checks` of the build of record (`runs/mends_3_checks.txt`) |
| Throughput model, ROB_DEPTH 14 / 16 / 24 | at least 1.8 | 1.947 / 1.971 / 1.999 | 6696209, `make -C model throughput` |
| Lookup latency without contention | at most 12 cycles | 11 | 3777c55, run `bled_ipt_mends_3` (bench `test=latency`) |
| Pass-through latency | exactly 2 cycles | 2 | 3777c55, run `bled_ipt_mends_3` (bench `test=passthrough`) |
| `ROB_DEPTH` | 14 to 24, nearest the top's size | 14 | 40772f4 |
| Coverage, top bench | 90% of lines and branches | 100% and 100% (978 lines, 391 branches), with the bench of the sign-off of record and again with the present bench | 3777c55, run `bled_ipt_mends_3`; 63c022e, run `bled_ipt_fn_4` (`runs/fn_4_checks.txt`) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% (26 of 30) and 100%, the same four survivors with both benches (bank draw with the present bench: 90% and 90%) | 3777c55, run `bled_ipt_mends_3`; 63c022e, runs `bled_ipt_fn_4` and `ipt_bank_fn_4` (`runs/fn_4_checks.txt`) |
| Bank cells | about 15,000 synthesized and 18,000 placed (planned, measured; sheet's estimate 22,000; ceiling 44,000) | 15,003 synthesized, 17,292 final with fill excluded | 3777c55, run `ipt_bank_mends_3` and the audit of its `bank` stage |
| Top cells | about 26,500 synthesized (planned at ROB_DEPTH 14, since each reorder entry keeps its request and its answer; sheet's estimate 17,000; ceiling 34,000) | 28,205 synthesized (1,911 more than release 1.0, most of them the update port's order ring), 44,762 placed after the post-route ECO (5,597 hold buffers; fill, taps and the banks not counted) | 3777c55, run `bled_ipt_mends_3` (sign-off `size`) and its stage `checks` (audit) |
| Bank utilization at start, outline | 52%, at most 11,400 um2 | 52.2% (die 86.62 x 130.95 um, 11,343 um2) | 9d9da36, run `ipt_bank_route_4` |
| Top outline | rectangular, 1.5:1, at most 152,000 um2 | 477.09 x 318.06 um (151,743 um2), band 56.16 um | 3777c55, run `bled_ipt_mends_3` (stage `top-place`) |
| Channels between partitions | at most 12 um | 11.98 um | 4e030c9, run `bled_ipt_grt_1` |
| Scan chains | at most about 1,000 flops | bank 4 of 857, top 8 of 962 or 963 and 1 of 86; shift through all 41 chains of the final netlists passes, and fails on a broken chain at each level | 3777c55, stage `checks` of the build of record (`runs/mends_3_checks.txt`) |
| Bank setup at 1.0 GHz, SS | WNS 0 | +12.7 ps (sign-off; TT +54.5 ps, FF +75.1 ps) | 3777c55, run `ipt_bank_mends_3` |
| Bank hold, FF | WNS 0 (aim +5 ps) | +4.0 ps (sign-off; SS +31.6 ps, TT +17.1 ps), 1 ps under the plan's aim, no miss | 3777c55, run `ipt_bank_mends_3` |
| Bank clock skew and mean insertion, SS / TT / FF | | 48.1 / 38.2 / 32.8 ps, 256.6 / 196.3 / 163.4 ps at the registers; port registers within 24.2 ps of the mean at SS, register clock-pin slew 32.2 ps at TT | 3777c55, stage `checks` and run `ipt_bank_mends_3` |
| Bank DRC and router violations | 0 beyond a stock block's classes | 0 and 0 | 3777c55, run `ipt_bank_mends_3` |
| Top setup at 1.0 GHz, SS | WNS 0 (aim +10 ps) | +9.8 ps (sign-off, banks by their views; 0.2 ps under the aim, no miss), `u_lookup0.g_entry[2].bank[1]` into `u_scheduler0.oldest_bank[5]`; TT +175.8 ps, FF +249.1 ps; `upd_cmd_data` into `u_update.port_key` +279.4 ps (`make -C flow port-paths`, `runs/bled_ipt_mends_3_port_paths.txt`) | 3777c55, run `bled_ipt_mends_3` |
| Top hold, FF and TT | WNS 0 (aim +5 ps at FF) | +6.1 ps at FF in shift (+8.6 ps in func), +11.6 ps at TT (func +14.9 ps), +22.3 ps at SS (sign-off) | 3777c55, run `bled_ipt_mends_3` |
| Top global-route overflow | 0 | 0 after extra iterations | 3777c55, stage `top-clock-tree` of the build of record |
| Top detailed-route violations | 0 | 0 after detailed routing and after each of the two ECO passes, which routed only the nets they changed; sign-off routing and LVS pass | 3777c55, run `bled_ipt_mends_3` |
| Top clock skew and mean insertion, SS / TT / FF | port registers within 50 ps of the register mean, clock-pin slew at most 60 ps at TT | 280.8 / 217.9 / 184.7 ps, 578.6 / 436.9 / 355.2 ps at the registers; port registers within 39.6 / 36.1 / 36.4 ps of the mean, register clock-pin slew 54.8 ps at TT, sign-off `clocks` passes; clock buffer inputs up to 266.6 ps at SS (`clk_leaf_split_649/A`, within the design's 320 ps); bank clock pins at 340.6 / 262.1 / 216.4 ps | 3777c55, run `bled_ipt_mends_3` and its stage `checks` (`runs/mends_3_checks.txt`) |
| Cells outside the approved list | 0 per level | 0 (bank, 17,292 cells; top after its post-route ECO, 44,762 cells); `FILLERxp5` and the SLVT `FILLER` cells stand under the physical-cell exception of `scripts/cell_list.tcl`, because every other filler and decap cell is an even number of sites wide and an odd gap can only be closed with the one-site filler | 3777c55, audits of the `bank` and `checks` stages of the build of record |
| SLVT share | at most 28% per level | bank 6.3% (1,089 cells), top 2.2% (971 cells), final | 3777c55, audits of the `bank` and `checks` stages of the build of record |
| Static IR drop | 0.5% bank, 2.5% top | bank 0.28% / 0.20% VDD / VSS (its own pins as supplies); top 1.81% / 1.78% at `u_bank2` (287.7, 65.5) um from the bumps, each bank at 20.91 mW (six SRAMs at the specification's 3 mW and its logic); drop maps `runs/bled_ipt_drop_VDD.png` (run `bled_ipt_signoff_8`, the same grid), `runs/ipt_bank_drop_VDD.png` (run `ipt_bank_signoff_5`, the same grid) and their VSS twins | 3777c55, runs `ipt_bank_mends_3` and `bled_ipt_mends_3` |
| Power, workload at TT | | bank 38.2 mW on its own workload; top 203.0 mW with each bank at 20.91 mW (the specification's 3 mW per SRAM and the bank's logic) | 3777c55, runs `ipt_bank_mends_3` and `bled_ipt_mends_3` |
| Flat timing across the levels | WNS 0 | setup +6.1 / +163.3 / +230.3 ps at SS / TT / FF in func, hold +21.4 / +16.5 / +9.1 ps; shift met; met in both modes at every corner | 3777c55, stage `checks` of the build of record (`runs/mends_3_checks.txt`) |
| Full sign-off, both modes, SS and FF | SIGNOFF PASS | bank SIGNOFF PASS (29 checks, `record` compared), top SIGNOFF PASS (29 checks, `record` writing its figures), from one build of a clean clone by the flow's stages | 3777c55, runs `ipt_bank_mends_3` and `bled_ipt_mends_3` |

Figures of commit 3777c55 come from the build of record of the mended design, which the
committed flow's stages made in one pass from an empty build folder: the bank with its one-round
post-route ECO, the top placed on the bank's early views and from its clock tree on read against
the finished bank's views, with two passes of its post-route ECO. Release 1.0's figures (commit
5c23d44) are kept in `runs/release_1_0.rst` and `runs/mends_1_0.rst`. The older bank of record
(commit 648cd44, two rounds, `ipt_bank_signoff_7`) and the older top of record are no longer what
the flow makes. The top's die grew with its band, from 25% to 21% utilization, so that global
routing ends without overflow, and the band is held at the frozen outline's 56.16 um.

## Release

**Release 1.0** is commit 5c23d44, tagged `v1.0`. It was made from one `make signoff` of a clean
clone with an empty build folder (`runs/release_1_0.rst`), which ran in 3 hours 56 minutes on
this machine (15 cores, 47 GB) with at most 15 threads at once, and gave SIGNOFF PASS at both
levels (runs `ipt_bank_release_1_0`, 29 checks, and `bled_ipt_release_1_0`, 30 checks) with every
project check passing. `signoff run --release` on each level of that build, after the build with its own output folder, gives SIGNOFF PASS (29 and 30 checks; `runs/ipt_bank_release_1_0_release_check.txt`, `runs/bled_ipt_release_1_0_release_check.txt`). `make handoff` on that build wrote the hand-off
package (36 files, view checks passing, broken copies failing).

**The mended design** (commit 3777c55, RTL of f853cd1) is signed off at both levels from its
build of record (runs `ipt_bank_mends_3` and `bled_ipt_mends_3`, `runs/mends_1_0.rst`), and
`make handoff` on that build wrote the package that `doc/handoff.rst` describes for the chip team
(36 files, view checks passing, broken copies failing; manifest in `runs/handoff_MANIFEST.txt`).
It is not tagged as a release.

What is signed off: both levels of the mended design's build of record at 1.0 GHz in both modes
at SS, TT and FF, by the machine's `signoff` command. What is open, with the figures of that
build in `signoff/pending`: the top's hold buffers (5,597 against the plan's 1,500) and register
skew (280.8 ps at SS), and clock gating (108 top and 78 bank registers with an enable but no
gate); and the sustained workload at `ROB_DEPTH` 24, 1.9869 against release 1.0's 1.988. Timing and power through `fakeram_256x64` rest on its typical-only view and are
estimates.

The earlier clean builds are recorded in `runs/clean_build_1.rst` and `runs/clean_build_2.rst`;
the second failed only the top's `record` row (old figures) and the reorder-buffer sweep at depth
24 (the bench's precondition), both fixed before the release build.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with its built-in `read_slang`, Verilator, Icarus Verilog and Tcl. `make model` also needs
Rumur (Debian package `rumur`) and a C compiler.

## Building

| Command | What it does |
|---|---|
| `make model` | Murphi models of the relocation protocol (outside CI) |
| `make -C model reference-test throughput` | Reference-model self-test and the throughput model |
| `make bench` | `signoff` lock, design and bench at both levels |
| `make bank-place`, `make bank` | Bank to placement, or to GDS, views and scan shift |
| `make -C flow bank-eco` | Post-route repair of the bank in one round, routing only the nets it changes (run `ipt_bank_eco_7`); `make bank` takes its result. The bank of record came from two earlier rounds that routed every wire again (runs `ipt_bank_eco_5` and `ipt_bank_eco_6`) |
| `make top-place`, `make top` | Top to placement, or to GDS and hand-off views; `make top` builds the bank first |
| `make -C flow/bled_ipt grt-report` | Timing, slew and the pass-through stages' clock arrivals of the global-routed top on global-route parasitics, for judging a change before detailed routing |
| `make -C flow/bled_ipt route-eco route-eco2` | The top's one post-route ECO, routed incrementally, and a second pass only when the first leaves a miss; `make top` takes the last pass |
| `make -C flow top-scan-isolation top-scan-isolation-broken` | Proof behind func's false path from the scan inputs, and its broken copy, which must fail |
| `make handoff` | Hand-off package of the layout of record in `build/handoff`, with its view check and `MANIFEST` |
| `make -C flow flat-timing` | Flat timing of the top with every bank's netlist and parasitics |
| `make -C flow port-paths` | Worst setup path at SS from each input group of the routed top into its first register, with the `upd_cmd_data` path in full (a reading for the records, not a sign-off figure) |
| `make -C flow clock-report LEVEL=...` | Clock insertion, skew and tree slew of a routed level at each corner |
| `make -C flow/bled_ipt scan scan-broken audit route-picture` | Top scan shift on the final netlists and once on a broken chain, cell audit, picture of the routed top |
| `make signoff` | Both levels from a clean checkout in one pass, the bank and the top side by side (at most 15 threads at once), then `signoff` on each and our own checks (`make checks`); stage times in `build/schedule.csv`, logs in `build/logs` |
| `.ci/run` | The landing checks |

`build/` holds every result and is never committed. Our own checks beside `signoff` are the
cell-list audit (`scripts/audit_cells.tcl`), the floorplan checks (`scripts/check_floorplan.tcl`,
`scripts/check_top_floorplan.tcl`), the scan shift simulation through every chain of both levels
(`tests/scan_shift`), flat timing (`scripts/flat_timing.tcl`), the clock report
(`scripts/clock_report.tcl`), the four-state reset simulation (`tests/four_state_reset`) and the
workload at ROB_DEPTH 14 and 24 (`tests/rob_sweep`).

## Documents

The specification is `doc/interface.rst` (ports, registers, protocols and reset behaviour) and
`doc/plan.rst` (implementation, floorplan, clocking and budgets). `doc/design_review.rst` keeps
the review findings and what covers each, and `doc/protocol_models.rst` the model-checking
results.
