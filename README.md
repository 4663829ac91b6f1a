# Bled-IPT

Bled-IPT is the NIC's remote-page translation table. It maps a 48-bit key (16-bit address-space
ID and 32-bit virtual page number) to a remote node and frame, and holds 8,192 entries in eight
bank partitions of a two-choice cuckoo hash, each bank with six `fakeram_256x64` macros. Two
lookup ports answer one request a cycle each, in order, an update port inserts and deletes with
up to 32 moves, and a register port on its own clock controls the table. A 576-bit pass-through
bus crosses the block in two flop stages. The block is built on ASAP7 with the yield-approved
cell list at 1.0 GHz.

**Status: not signed off.** Both levels are routed to GDS. The bank of record gives SIGNOFF OPEN
(run `ipt_bank_signoff_5`): 26 checks pass, and setup by 11.4 ps and hold by 0.26 ps are open. Its
fix (the clear request registered at the pin, a faster tree and in-place flavour swaps) gave
SIGNOFF PASS on a build whose pins had moved (run `ipt_bank_signoff_6`, branch `bank-closure`), so it
is not the bank of record yet and is being rebuilt with its pins fixed. The top's run 11
(commit aed1189, RTL of commit e50296d) now routes without a violation, and its sign-off
(`bled_ipt_signoff_3`) passes routing, LVS, the grid, static drop (1.81% worst rail), gatesim on
both netlists, crossings (with the reset entry added since), constraints and power. It fails setup
at SS (-74.6 ps, 363 endpoints), output setup on scan outputs, a 0.3 ps hold miss, port skew and
clock-pin slew of the new tap tree, and slew on the top's scan-chain ends. The post-route ECO that
would repair setup on routed parasitics was lost to memory before its routing ended. Flat timing
across both levels reads setup -90.5 ps at SS and meets TT and FF. DRC passes too, and the levels
check fails only because the bank's own run is open (`runs/bled_ipt_signoff_3.rst`).
What is still short is listed in `signoff/pending`.

![Routed top of run 11 without router violations: eight banks in two rows facing the central band](runs/bled_ipt_route.png)

## Targets and measured results

Each figure names the commit of the design it was measured on and the run that made it (runs
are described in `runs/`, with their table in `runs/runs.csv`). Figures before routing use the
flow's own estimates. Paths through `fakeram_256x64` rest on its typical-only view, so their
timing and power are estimates.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sustained lookups per cycle (one insert every 64 cycles) | at least 1.8 | 1.868 (RTL, ROB_DEPTH 14) | 18d55ca, `signoff --only bench`, run `test=workload` |
| Workload on the RTL at ROB_DEPTH 24 | at least 1.8 | 1.988 | 92c5c48, `tests/rob_sweep/run.sh` |
| Throughput model, ROB_DEPTH 14 / 16 / 24 | at least 1.8 | 1.947 / 1.971 / 1.999 | 6696209, `make -C model throughput` |
| Lookup latency without contention | at most 12 cycles | 11 | 18d55ca, run `test=latency` |
| Pass-through latency | exactly 2 cycles | 2 | 18d55ca, run `test=passthrough` |
| `ROB_DEPTH` | 14 to 24, nearest the top's size | 14 | 40772f4 |
| Coverage, top bench | 90% of lines and branches | 100% and 100% (951 lines, 382 branches) | 4e030c9, run `bled_ipt_signoff_1` (function part) |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 86.7% and 100% | 4e030c9, run `bled_ipt_signoff_1` (function part) |
| Bank cells | about 15,000 synthesized and 18,000 placed (planned, measured; sheet's estimate 22,000; ceiling 44,000) | 14,940 synthesized, 17,274 final with fill excluded | 648cd44, run `ipt_bank_signoff_7`; `make -C flow bank` (audit) |
| Top cells | about 26,500 synthesized (planned, measured at ROB_DEPTH 14, since each reorder entry keeps its request and its answer; sheet's estimate 17,000; ceiling 34,000) | 42,243 placed in run 11 (5,818 hold buffers, fill, taps and the banks not counted) | aed1189, `make -C flow/bled_ipt audit` |
| Bank utilization at start, outline | 52%, at most 11,400 um2 | 52.2% (die 86.62 x 130.95 um, 11,343 um2) | 9d9da36, run `ipt_bank_route_4` |
| Top outline | rectangular, 1.5:1, at most 152,000 um2 | 477.09 x 318.06 um (151,743 um2), band 56.16 um | 4e030c9, run `bled_ipt_grt_1` |
| Channels between partitions | at most 12 um | 11.98 um | 4e030c9, run `bled_ipt_grt_1` |
| Scan chains | at most about 1,000 flops | bank 4 of 856 or 857, top 8 of 927 or 928 and 1 of 86; shift through all 41 chains of the final netlists passes, and fails on a broken chain | aed1189, `make -C flow/bled_ipt scan scan-broken` on run 11 |
| Bank setup at 1.0 GHz, SS | WNS 0 | +1.2 ps (sign-off, after two rounds of the post-route ECO) | 648cd44, runs `ipt_bank_eco_6` and `ipt_bank_signoff_7` |
| Bank hold, FF | WNS 0 | +9.1 ps (sign-off) | 648cd44, run `ipt_bank_signoff_7` |
| Bank clock skew and mean insertion, SS / TT / FF | | 37.1 / 28.4 / 24.0 ps, 247 / 188 / 155 ps at the registers | 648cd44, `make -C flow clock-report LEVEL=ipt_bank`, `runs/ipt_bank_clock_report.txt` |
| Bank DRC and router violations | 0 beyond a stock block's classes | 0 and 0 | 648cd44, runs `ipt_bank_eco_6` and `ipt_bank_signoff_7` |
| Top setup at 1.0 GHz, SS | WNS 0 | -74.6 ps, 363 endpoints, TNS -11.85 ns (sign-off, banks by their views); lookup keys into the reorder buffers, schedulers' picks, bank answers into clock-gate enables | aed1189, run `bled_ipt_signoff_3` |
| Top hold, FF | WNS 0 | -0.30 ps, 1 endpoint on a reset path (sign-off, func and shift) | aed1189, run `bled_ipt_signoff_3` |
| Top global-route overflow | 0 | 0 after 20 extra iterations | aed1189, run `bled_ipt_signoff_3` (run 11) |
| Top detailed-route violations | 0 | 0 after iteration 7; sign-off routing and LVS pass | aed1189, runs `bled_ipt_route_6` and `bled_ipt_signoff_3` |
| Top clock skew and mean insertion, SS / TT / FF | | 235.7 / 187.5 / 163.6 ps, 589 / 447 / 365 ps at the registers (tap tree); bank clock pins at 308 / 239 / 199 ps | aed1189, `make -C flow clock-report LEVEL=bled_ipt`, `runs/bled_ipt_clock_report.txt` |
| Cells outside the approved list | 0 per level | 0 (bank of record; top run 11, 42,243 cells); `FILLERxp5` and the SLVT `FILLER` cells stand under the physical-cell exception of `scripts/cell_list.tcl`, because every other filler and decap cell is an even number of sites wide and an odd gap can only be closed with the one-site filler | e2dbbdc, `make -C flow bank`; aed1189, `make -C flow/bled_ipt audit` |
| SLVT share | at most 28% per level | bank 2.4%, top 1.5% (final) | e2dbbdc, `make -C flow bank`; aed1189, `make -C flow/bled_ipt audit` |
| Static IR drop | 0.5% bank, 2.5% top | bank 0.23% / 0.20% VDD / VSS (its own pins as supplies); top 1.81% / 1.78% at `u_bank2` (287.7, 65.5) um from the bumps, each bank at 20.91 mW (six SRAMs at the specification's 3 mW and its logic); drop maps `runs/bled_ipt_drop_VDD.png`, `runs/ipt_bank_drop_VDD.png` and their VSS twins | e2dbbdc, run `ipt_bank_signoff_5`; aed1189, run `bled_ipt_signoff_3` |
| Power, workload at TT | | bank 37.9 mW on its own workload; top 202.6 mW with each bank at 20.91 mW (the specification's 3 mW per SRAM and the bank's logic) | e2dbbdc, run `ipt_bank_signoff_5`; aed1189, run `bled_ipt_signoff_3` |
| Flat timing across the levels | WNS 0 | setup -90.5 / +12.3 / +73.3 ps at SS / TT / FF in func (391 endpoints at SS), hold +22.4 / +15.3 / -0.3 ps (one reset path at FF); shift setup met | aed1189, `make -C flow flat-timing`, `runs/bled_ipt_flat_timing.txt` |
| Full sign-off, both modes, SS and FF | SIGNOFF PASS | bank SIGNOFF OPEN, 26 checks pass, slack open; top SIGNOFF FAIL: routing, DRC, LVS, grid, ir, gatesim, equiv, constrained, power, sdc and exceptions pass, and slack, clocks, electrical and crossings (passing since with the reset entry, run `bled_ipt_cross_2`) fail | e2dbbdc, run `ipt_bank_signoff_5`; aed1189, runs `bled_ipt_signoff_3` and `bled_ipt_cross_2` |

The bank figures come from the committed flow (commit e2dbbdc), which keeps the RTL's registers
through synthesis and ends with the post-route ECO. The top was placed, its tree built and its
global route made on the views of the bank before that ECO (commit 9d9da36), whose abstract is
the same, and its sign-off and flat timing read the bank of record. The top's die grew with its
band, from 25% to 21% utilization, so that global routing ends without overflow.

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
| `make -C flow bank-eco` | Post-route repair of the bank (run `ipt_bank_eco_2`), whose result `make bank` takes as the bank of record |
| `make top-place`, `make top` | Top to placement, or to GDS and hand-off views; `make top` builds the bank first |
| `make -C flow flat-timing` | Flat timing of the top with every bank's netlist and parasitics |
| `make -C flow clock-report LEVEL=...` | Clock insertion, skew and tree slew of a routed level at each corner |
| `make -C flow/bled_ipt scan scan-broken audit route-picture` | Top scan shift on the final netlists and once on a broken chain, cell audit, picture of the routed top |
| `make signoff` | Every level from a clean checkout, then `signoff` on each and our own checks |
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
