Bled-IPT implementation plan
============================

Bled-IPT is the NIC's remote-page translation table. It maps a 48-bit key to a remote node and
frame through a two-choice cuckoo hash spread over eight identical bank partitions. The top level
hashes each request, sends it to its bank over a crossbar, and puts the answers back in order for
two lookup ports. Updates go to a relocation engine in each bank, and a register block on the
management clock controls the whole. The block is closed on ASAP7 at 1.0 GHz with the
yield-approved cell list.

Every target below comes from the Bled-IPT partition hand-off sheet, whose section is named where
a number is used. What the ports and registers do is specified in *Bled-IPT interface*, and this
page specifies how the block is built. Cells that say "to be measured" take their figures from
the runs.

Levels, clocks and modes
------------------------

These names are fixed, because the locked limits use them.

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 18 18 20

   * - Level
     - Module
     - Copies
     - Planned placed instances
     - Synthesized cells
     - Configuration
   * - Top
     - ``bled_ipt``
     - 1
     - about 26,500 synthesized (estimate 17,000)
     - about 26,000 (black-box synthesis, run of commit 79e4402)
     - ``signoff/bled_ipt.toml``
   * - Bank partition
     - ``ipt_bank``
     - 8 (``u_bank0`` to ``u_bank7``)
     - about 15,000 synthesized and 18,000 placed each (estimate 22,000)
     - 14,969 (commit 6770fe0)
     - ``signoff/ipt_bank.toml``

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Clock (SDC name and port)
     - Mode ``func``
     - Mode ``shift``
     - Setup / hold uncertainty
   * - ``clk`` (core)
     - 1.0 ns
     - 10 ns
     - 30 ps / 8 ps
   * - ``mgmt_clk`` (management, asynchronous to ``clk``)
     - 10 ns
     - 10 ns
     - 300 ps / 8 ps

The two modes are ``func`` and ``shift`` (Targets). The one parameter is ``ROB_DEPTH`` on
``bled_ipt``, planned at 16 and accepted from 14 to 24 (Function). The first synthesis sets it
within that range to bring the top nearest its 17,000 instances.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Parameter
     - Value
   * - ``ROB_DEPTH`` chosen
     - 14

Top units
---------

* Lookup front end, one per port. The port register, a keyed XOR-matrix hash (bank 3 bits, T0
  bucket 8 bits, T1 bucket 8 bits) and a reorder buffer of ``ROB_DEPTH`` entries. An entry is
  allocated when the request is taken, holds the request until it is issued and the answer until
  it leaves in order. The ready flop looks one cycle ahead so that the port runs at one request a
  cycle.
* Issue scheduler, one per port. In cycle t each port picks its oldest pending entry that was
  not granted in t and whose bank's ``hold`` was low in t-1, read from a registered copy of the
  holds. It also picks its oldest such candidate outside each bank. In t+1 the port that had
  priority in t takes its pick. The other port takes its pick as well, or its oldest candidate
  outside the winner's bank if both picked the same bank. A grant is cancelled, and that port
  issues nothing in the cycle, if the bank's live ``hold`` is high in t+1. The entry then stays
  pending. Priority alternates every cycle. The granted entry's key, buckets, index and one-hot
  bank valid go into the port's issue register.
* Request crossbar. One broadcast bus per port with a one-hot bank valid. Each bank selects
  between the two buses, and at most one is valid for a given bank in a cycle.
* Response gather. Each bank answers at most one lookup a cycle, tagged with port and buffer
  index. Each port issues at most once a cycle and the bank latency is fixed, so at most one bank
  answers a port in a cycle and the gather is an AND-OR per port.
* Update dispatcher. A command queue, the bank hash of the command key, dispatch to the bank's
  engine when it is ready and has no command of ours outstanding, one status register per bank,
  and a 16-entry order ring that keeps the statuses of commands sent to the banks and returns them
  in command order. The port takes at most 16 commands whose statuses have not left, so a status
  held at ``upd_sts`` never keeps a later command from its bank, and a table clear waits for the
  banks alone. Commands to different banks run in parallel.
* Register block. The register port in the management domain, the four-phase handshake into the
  core domain with synchronizers and held data, and the core-side registers. The core side
  registers its address decode, so each access spends one more core cycle there. After a core
  reset it takes no request for 32 cycles, so that the management side has taken the response
  of an access acknowledged before the reset before the response registers can load again. Matrix rows 3
  to 18 and bank window accesses go to the banks over a configuration bus.
* Clear control. After a core reset it waits for the banks' own clear. On ``CTRL.clear`` it stops
  the ports, waits until the banks have answered all lookups and returned all statuses, then
  pulses ``clear_start`` to all banks.
* Pass-through. 576 bits, two flop stages, no function. The bus has no valid, so its flops are
  neither gated nor reset.

Bank units
----------

* Request select and bank pipeline, shared by lookups and by the engine's reads and writes. Every
  input is registered in the first stage, and all outputs leave from flops.
* Four SEC-DED decoders with correction for the four slots of one access, and two encoders for
  the row write. An uncorrectable slot is flagged in the bank's copy of the row and written back
  with check bits 0 and 1 inverted, and an armed error injection leaves such a slot alone.
* Compare of the four slots and of the move log with the key. The first match in the engine's
  order (slots, then the log) gives the answer, because a further error on an uncorrectable slot
  can revive a stale copy of a key.
* Relocation engine. It executes one command at a time with the algorithm of the interface
  specification. It computes buckets with the bank's own copy of the bucket matrices (768 bits),
  so a move needs no round trip to the top. Its reads pass the move-log compare like lookups.
* Move log of 8 entries, each valid, homeless, key and payload. Every lookup compares its key with
  all valid entries at its compare stage.
* Hold and drain. Before each row write the engine raises ``hold`` together with the read of that
  step, so the scheduler stops issuing to this bank. ``hold`` falls in the cycle the row write
  drives the macro. The write waits until each lookup that entered the bank before ``hold`` took
  effect has passed its compare stage. The scheduler picks on a registered copy of ``hold`` but
  cancels a grant on the live ``hold``, so one more lookup can still reach the bank input register
  a cycle after ``hold`` rises, and the drain count covers it. A single-step command closes its
  bank for 7 cycles.
* Busy. The bank's ``busy`` output is built from registered state only, so that every bank input
  reaches a flop through at most one gate. It rises and falls one cycle after the bank's
  occupancy. The top's idle flag also checks its own counts of lookups and updates not yet
  answered, so ``STATUS.idle`` is not affected by the delay.
* Configuration space, homeless snapshot, error injection and counters, reached through the
  configuration bus with a fixed two-cycle acknowledge.
* Table clear. 256 row writes, one per cycle in both tables together, and the move log and
  snapshot emptied at once. It starts by itself after the core reset and on ``clear_start``.

Lookup pipeline
---------------

Cycle 0 is the edge that takes the request.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Level
     - Work
   * - 0
     - top
     - Request taken into the port register.
   * - 1
     - top
     - Hash, reorder-buffer entry written.
   * - 2
     - top
     - Each port picks its oldest candidate, and its oldest candidate outside each bank, on the
       registered ``hold`` of each bank.
   * - 3
     - top
     - Yield between the ports resolved. The granted entry's key, buckets, index and one-hot bank
       valid go into the issue register, unless the bank's live ``hold`` is high.
   * - 4
     - top to bank
     - Request crossbar wires only, bank input register.
   * - 5
     - bank
     - Port select, macro address and enable.
   * - 6
     - bank
     - Macro read, read register. The move-log key compare starts.
   * - 7
     - bank
     - SEC-DED syndromes and correction.
   * - 8
     - bank
     - Classification, slot compare, log merge, bank answer register.
   * - 9
     - bank to top
     - Answer wires, gather, reorder-buffer write.
   * - 10
     - top
     - Buffer head, output register.
   * - 11
     - top
     - ``lkP_rsp_valid`` high, response taken with ``lkP_rsp_ready`` high.

This gives 11 cycles without bank contention against the 12 allowed (Targets), so one cycle is
spare. The pick on a registered ``hold`` and the issue cycle ahead of the crossbar wires are
there for timing, because the grant and a 16-way entry select did not fit ahead of the wires to
the banks. They cost one of the two spare cycles and add a cycle to the life of each buffer
entry, which lasts about as long as the pipeline. The spare entries absorb each stall, and at 14
entries three are spare.

The sustained workload allows a loss of 0.2 lookups a cycle, which is 12.8 lookups in each
64-cycle command period. Two effects spend it. Both ports can want one bank in a cycle while
neither has another entry ready to issue, and a port's oldest lookups can wait behind a bank held
for an update step while the in-order buffer fills behind them. One insert with m moves makes
m + 1 row writes, and a single-step command closes its bank for 7 cycles. The throughput model
counts holds and in-order retirement cycle by cycle, and must show at least 1.8 lookups a cycle
at 14 and at 24 entries. If it misses at 14, the pipeline is shortened first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``lookups_per_cycle``
     - 14 entries
     - 16 entries
     - 24 entries
   * - Throughput model, 11-cycle pipeline
     - 1.947
     - 1.971
     - 1.999
   * - Workload run on the RTL
     - 1.868
     - not run
     - 1.988 (``tests/rob_sweep``)

Memories
--------

Each bank has two tables (T0, T1) of 256 buckets. A bucket holds two 96-bit slots and is one row
of three ``fakeram_256x64`` macros at the bucket's address, so a table is three macros and a bank
six, 48 in all. The slot code and the row layout are given in the interface specification. Slot
0 is word 0 and the low half of word 1, and slot 1 is the high half of word 1 and word 2. The
macro has no write mask, and each bucket write is a read-modify-write of the whole row from the
corrected copy that the engine holds.

The macro is 16.72 by 42.00 um with its pins on the left edge on M4. Its view is typical only
(0.7 V, 25 C), so timing through it carries a 10% derate and the figures that rest on it are
estimate. Its clock-to-output is 218 ps and its setup and hold 50 ps. Its read data are
undefined after a cycle with the chip enable low, so the wrapper ``ipt_sram`` reads ``rd_out``
only in the cycle after a read. The kit's simulation model ORs a write into the old word.
``signoff`` simulates a corrected model, and our own simulations outside it must use one that
replaces the word.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is tall (Targets). The banks are sized at 52%
utilization, the die height follows from two bank rows and the band between them, and the width
from the ratio. The end columns take whatever width is left. Utilization here is standard-cell
area over the core area left for rows (the core less macros and their halos), measured on the
netlist that enters floorplan with each flop counted at the size of its scan twin. Our
floorplan check reports it, since ``signoff`` counts macros in. The floorplan scripts compute the
figures below from the synthesized netlist and the bank's abstract, and the numbers here are the
plan's estimates.

Bank
~~~~

The three macros of T0 are stacked in a column at the west edge of the core, mirrored (MY) so that
their pins face east. The three of T1 are stacked at the east edge at R0, so their pins face west.
The logic rows lie between the columns, and all bank pins are on the south edge of the logic
region.

.. list-table:: Bank outline
   :header-rows: 1
   :widths: 36 20 44

   * - Quantity
     - Value
     - Derivation
   * - Core height
     - 126.09 um
     - 3 x 42.00 um macros abutted, rounded up to 467 rows of 0.27 um
   * - Margin
     - 2.16 um
     - At each edge, 8 rows and 45 M4 tracks, so that stacked macros keep their pins on track
   * - Bank height
     - 130.41 um
     - 126.09 + 2 x 2.16
   * - Macro column width
     - 18.72 um
     - 16.72 um plus a 2 um halo on the pin side
   * - Scan flops
     - about 3,500
     - Input registers 275, pipeline to the answer 1,030, engine row copies 360, move log 704,
       matrix copy 768, engine state, counters, snapshot and configuration 420
   * - Cell area
     - about 2,850 um2
     - 3,500 scan flops of 0.36 um2 (SDFHx1) and about 18,500 other cells averaging 0.085 um2
   * - Logic width at 52%
     - about 43.5 um
     - 2,850 / (0.52 x 126.09)
   * - Bank width
     - about 85 um
     - 2 x 2.16 + 2 x 18.72 + 43.5, rounded up to whole sites of 0.054 um

The width moves by 1.5 um for every 100 um2 of cells: 2,300 um2 gives 76.8 um and 3,200 um2 gives
90.6 um. It is set at floorplan from the measured netlist.

Top
~~~

The banks stand in two rows of four. The south row (``u_bank0`` to ``u_bank3`` from west to east)
is mirrored (MX) and the north row (``u_bank4`` to ``u_bank7``) is at R0, so all bank pins
face a central band. The band holds the front ends, schedulers, crossbars, dispatcher, register
block and clear control. Plain channels between bank columns hold only repeaters, clock buffers
and feed-throughs. The west end column holds the first pass-through stage and the east end column
the second, each with the top logic that serves pins on its edge.

.. list-table:: Top outline
   :header-rows: 1
   :widths: 36 20 44

   * - Quantity
     - Value
     - Derivation
   * - Band height
     - about 20 um
     - Starting value, set from the global-route congestion map, then what rounding leaves
   * - Die height
     - 281.07 um
     - 2 x 130.41 + 20, rounded up to whole rows
   * - Die width
     - 421.6 um
     - 1.5 x 281.07, rounded up to whole sites
   * - Column pitch
     - 97.2 um
     - Bank width plus 12 um, rounded down to whole M5 tracks, so that all copies keep their pins
       on track
   * - Channels
     - just under 12 um
     - Column pitch less the bank width, three of them (the limit is 12 um, Targets)
   * - End columns
     - about 22 um each
     - (421.6 - 4 x 85.2 - 3 x 12) / 2. They stay above the 10 um that the pass-through stages
       need for any bank width up to about 91 um.

.. list-table:: Regions (um from the south-west corner, about)
   :header-rows: 1
   :widths: 36 34 30

   * - Region
     - x
     - y
   * - West end column
     - 0 to 22.4
     - 0 to 281.1
   * - Bank columns 0 to 3, 85.2 wide
     - from 22.4, 119.6, 216.8, 314.0
     - 0 to 130.4 (south), 150.7 to 281.1 (north)
   * - Channels
     - 107.6 to 119.6, 204.8 to 216.8, 302.0 to 314.0
     - 0 to 130.4, 150.7 to 281.1
   * - Band
     - 22.4 to 399.2
     - 130.4 to 150.7
   * - East end column
     - 399.2 to 421.6
     - 0 to 281.1

The middle channel lies at the die centre, so the clock and the south and north ports reach the
band centre through it.

The built top differs from these estimates in its band. With the final netlists, scan and the
routed bank (86.62 x 130.95 um), global routing needed the band at 21% utilization, 56.16 um
tall. The die is then 477.09 x 318.06 um, with channels of 11.98 um and end columns of 47.35 um
(run ``bled_ipt_grt_1``). A band at 25% (47.8 um) left overflow where the answer and read-data
buses of all eight banks meet the register core.

Pins
~~~~

Pins are placed by our script, which finds the ports by name, on routing tracks of their
layer (Edges and layers).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Edge
     - Ports
     - Pins
     - Placement
   * - South
     - ``lk0_*``, ``lk1_*``, ``upd_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 480
     - Clock, reset and test controls on M5 in the middle channel. Lookup port 0, the command and
       the scan inputs on M7 west of the channel, lookup port 1, the status and the scan outputs
       east of it, four tracks (0.256 um) apart, about 75 and 47 um of edge.
   * - North
     - ``reg_*``, ``mgmt_clk``, ``mgmt_rst_n``
     - 86
     - Management clock and reset on M5 in the middle channel. The register request on M7 west
       of it and the response east of it.
   * - West
     - ``pt_in_data``
     - 576
     - M4, evenly over the whole edge (0.432 um apart).
   * - East
     - ``pt_out_data``
     - 576
     - M4, each bit at the height of the same bit on the west edge.

The south buses reach the band on M7 over the two centre banks of the south row, about 130 um,
so the port registers in the band stay within about 150 um of their pins, as the port budgets
below require. Each pass-through bit enters and leaves at the same height and runs straight
across on M6.

Each lookup and update bus's port registers (the first registers behind its inputs and the last
ahead of its outputs) stand in the band's bottom rows right under the bus's pins, in pin order,
while the global placer spreads the other cells (``fences.tcl``), and are released afterwards.
The wire from each south input pin to its port buffer crosses a bank row, where no cell can
stand, so the resizer leaves it alone: its buffers would be legalized into the channels. Each
output's port buffer stays in the band where the placer puts it, near its pin, as a BUFx12f, and
its wire to the pin is left to the router in the same way (``channels.tcl``). Output buffers
moved to the channel end nearest their pins reached them around the crowded pin wires, 140 to
240 um routed for 40 to 60 um apart, with up to 530 ps of slew at SS (run
``bled_ipt_onepass_1``). The post-route ECO sizes any port driver still over the slew limit to
x12, moves a near one inward from its pin past the bank, and puts BUFx8 line buffers every 70 um
on a far one, each ahead of the port alone.

The input wires are driven by the SDC's BUFx2 over about 134 um of bank. On trial 4's routed top
most of their 30 to 38 fF was coupling to neighbouring wires (0.23 to 0.28 fF/um against the
0.147 fF/um of M7 alone), and seven stood at 322 to 414 ps of slew at SS against the 320 ps limit
(``runs/bled_ipt_onepass_7.rst``). The post-route ECO routes each input wire over the limit again
under ``port_climb``, a rule of double spacing on the vertical layers M3, M5 and M7. The rule is
not given to all 262 input wires before global routing: with double width as well it overflowed
the pin region (trial 7), and double width left rectangle-only violations on M5 and M7 that the
router did not clear.

Each bank has 385 pins on its south edge (before mirroring), on M3 and M5 along the logic region:
279 inputs (two lookup requests of 70 bits, a command of 89, a configuration access of 42,
clock, reset, scan enable, four scan inputs and ``clear_start``) and 106 outputs (an answer of 47
bits, a status of 17, a configuration response of 34, four flags and four scan outputs).

Layers and tracks
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Bank
     - Top
   * - M1, M2
     - Rails and local routing
     - Rails and local routing in its own regions
   * - M3 to M5
     - Signals, M5 supply straps, pins on M3 and M5
     - Signals, M5 supply straps in its own regions, control pins on M5
   * - M6 (horizontal, 64 nm pitch)
     - Not used
     - Pass-through across both rows, crossbars in the band and over the band-side strip of each
       bank row
   * - M7 (vertical, 64 nm pitch)
     - Not used
     - South and north port buses over the centre banks
   * - M8, M9
     - Not used
     - The chip's power mesh

Banks route on M1 to M5 and the top on M1 to M7 (Edges and layers). Track counts:

* M6 over the two bank rows: 261 um / 0.064 um gives about 4,070 tracks. The pass-through needs
  576 of them (14%). Band-side strips of 15 um in each row (about 470 tracks together) are kept
  for the crossbars, and the power via stacks from M8 to M5 take a few more.
* The 20 um band has 416 M4 tracks (48 nm pitch) and 312 M6 tracks.
* Crossbar wires across each half of the band: 284 towards the banks (two request buses of 69
  bits and 8 bank valids, a command bus of 92, a configuration bus of 45, ``clear_start``) and
  408 back from four banks (102 each), about 690 in all. Merging the four banks' answers per
  port and their configuration read data near the banks brings it to about 500. Either way the
  band alone, whose own cells also need M2 and M4, cannot carry them, so the buses also use M6
  over the band-side strips.
* M7 over the two centre banks of the south row carries the 476 south bus pins' wires at four
  tracks a wire, 122 um of the 170 um that the two banks offer.

The pass-through runs about 377 um from the west stage to the east stage, with a repeater in
each of the three channels, so no segment is longer than about 107 um. The repeaters are
BUFx12f: as BUFx4 each took 130 to 230 ps on global-route parasitics, and the run missed setup by
85 ps at SS (run ``bled_ipt_onepass_3``).

Clocks, resets and test
-----------------------

``clk`` enters at the south centre, rises through the middle channel to the band centre and spreads
along the band in a balanced tree to the eight bank clock pins, the top's clusters and the two end
columns. Each bank pin is driven early by that bank's insertion delay, about 250 ps, so that
bank and top registers meet within 30 ps across the crossbars. The macros' clock pins join the
register tree, not a separate tree. ``mgmt_clk`` enters at the north centre and serves only the
management side of the register block.

The trunk is placed before the tree builder runs: a root buffer at the pin, a repeater halfway up
the middle channel and a band buffer at the band centre, which drives one tap for each eighth of
the band and one for each end column. Every register and clock gate moves to the tap of its
slice, and each clock gate gets a strong buffer beside its gated output, so a gated branch has
the shape of an ungated one (tap, tree, gate or buffer, tree). The builder then balances the
taps' trees. The bank branch hangs on the root beside the trunk, and clock nets whose slowest pin
is over 50 ps at SS are split in two after the tree. The bank branch sets a floor: the banks'
pins need the clock about 286 ps before the top's register mean, and the branch takes about
280 ps at SS, so the top's insertion cannot fall much under 550 ps there.

.. list-table:: Top clock tree targets
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Mean insertion at the registers
     - Register skew
     - Port registers against the mean
   * - SS
     - about 550 ps
     - 60 ps
     - within 50 ps
   * - TT
     - about 410 ps
     - 50 ps
     - within 50 ps
   * - FF
     - about 330 ps
     - 45 ps
     - within 50 ps

Most hold buffers sit on the 576 pass-through stage 1 inputs, whose registers are clocked later
than the mean that the port budgets count from, and on scan inputs between branches. The target
is at most 1,500 hold buffers, which needs the west end column's tap to run early.

The one-pass flow balances the tree at the clock-tree stage (``post_cts.tcl`` with
``clock_balance.tcl``). Inner clock nets with more than eight loads first get a level of their
own, and every branch (its clock gate, or else its leaf buffer) then moves towards its registers'
bounds from the register mean at SS, by a delay buffer or one level up the tree. Input port
registers are held 50 to 10 ps early, because an input has 0 ps of hold from the mean and the 5%
late derate of its capture clock costs about 18 ps at FF. Output port registers stay within
30 ps and the rest within 40 ps, except the pass-through stage 2 registers, which are held 5 to
35 ps late: they capture the run of about 980 ps across the die, on which the clock's derates on
two far-apart branches cost about 40 ps, and they stand within 25 um of their pins, whose
budget leaves them 550 ps before uncertainty. In the first trial this brought the registers from -88 to
+137 ps of the mean (run 11's tree) to within 78 ps and the hold buffers from 5,818 to 4,017,
but the routed tree moved the branches by up to about 100 ps from the placement estimates that
the balance had used (run ``bled_ipt_onepass_1``).

The one-pass flow's post-route ECO (``route_eco.tcl``) then moves the port register branches
that stand more than 40 ps from the mean on the extracted parasitics, with edits that leave the
long clock nets above a branch as they are (``eco_clock::balance_routed_branches``). A late
branch sheds the nearest delay buffer that the tree stage put above it, if every register below
that buffer stands at least 15 ps after the mean, or else is fed from an earlier ungated clock
net whose buffer stands within 30 um; an early leaf gets a delay buffer behind it, driving the
leaf's own net. The ECO of trials 1 and 4 put delay buffers ahead of leaf buffers and fed
branches one level higher, which changed the long nets above them: after routing, port registers
stood up to 115 ps from the mean and the scan hops into the stage 2 registers missed hold by
30.7 ps at FF. On trial 4's routed top, 42 port registers stood more than 50 ps from the mean
before the ECO, the latest the east end's stage 2 registers behind the tree stage's delay chain
(+111 ps), whose estimate had put them 5 to 35 ps late. One pass of the ECO so built left every
port register within 39.8 ps of the mean after routing (run ``bled_ipt_onepass_9``). The same
pass's leaf split took only nets that drive registers alone, and twelve registers of lookup port
0's entries, on clock nets that also drive leaf buffers, stayed over the 60 ps clock-pin slew
limit at TT (up to 68.5 ps); the ECO now splits the registers of such nets as well. Its repair
read setup at +15.1 ps at SS on estimates, and the extraction after routing read -38.3 ps on
lookup port 0's entries into the scheduler's oldest-entry pick, so setup is repaired with 50 ps
of margin and hold with 12 ps (``runs/bled_ipt_onepass_7.rst``).

The routed tree of run 11 is trimmed in its post-route ECO (``flow/bled_ipt/eco_clock.tcl``). On run
11's parasitics the end columns' taps came out about 50 ps shorter than the band's, the gated
branches of the lookup and output ports stood 50 to 75 ps off the mean on either side, and a few
reorder-entry registers sat alone 84 um and more from their leaf buffer. The ECO splits leaves
whose slowest register pin is over 62 ps at SS, brings the bank branch back to the mean that the
bank view's insertion delay asks for, and then moves each branch of port registers (its clock
gate, or else its leaf buffer) by a delay buffer or one level up the tree until its registers lie
within 30 ps of the register mean. That leaves 20 ps of the 50 ps limit for the new routing.

A second round of the ECO (``flow/bled_ipt/eco2.tcl`` with ``eco2_clock.tcl``) starts from the
first round's routed result. Its extraction showed the cause of the widest register skew: in the
gated tree of each of lookup port 0's reorder entries, the level-1 buffer (BUFx8) drove 19 to 33
leaf buffers spread over up to 170 um of the band, with 157 to 255 ps of slew at SS at their
inputs, so that the registers behind them arrived up to 140 ps after the rest of their entry. The
post-CTS split hangs each copy of a split leaf on its parent net, and judged the parent on
placement estimates. The round gives each such net one more level (groups of at most 8 loads, a
buffer of the driver's kind at each group's centroid, the driver raised to the strongest clock
buffer of the list), and then repeats the first round's steps. It did not bring those registers
forward (run ``bled_ipt_eco_2``): the groups' loads are themselves leaf buffers spread over the
entry, so the driver's wire stayed about as long and the extra level added a buffer, and the
latest register at SS moved from 740.6 to 785.9 ps. The late registers of lookup port 0's
entries come from the placement of each entry's registers along the band, which a post-route
stage cannot change. A new build of the top should place each entry's registers together, or
build the gated trees of those entries from their placed registers with the tree builder rather
than by splitting leaves.

The clock stage edits the tree in the database, and the extracted parasitics, read again after
it, hold each edited net as it was, so that the repair after it saw the edited branches early
and fast; both rounds' new routing took back what the repair had reached (runs
``bled_ipt_eco_1`` and ``bled_ipt_eco_2``). The third round (``eco3.tcl``) repairs
only the data paths, on an extraction that holds every net as routed, and ends with flavour swaps
on the routed result, which keep every wire (``eco_swap.tcl``).

The fourth round (``eco4.tcl``) gives the update port's input registers useful
skew: ``upd_cmd_data`` runs about 500 ps of repeaters from the south-edge pins to the update
unit, after the port budget's 400 ps, and the four slowest bits missed setup by up to 17.2 ps at
SS. One BUFx4 ahead of ``u_update.u_port_gate``'s clock pin clocks those registers about 24 ps
later at SS; they stood 9 to 21 ps before the register mean and stay within the 50 ps that the
port budgets allow (sign-off reads every port register within 28.1 / 23.9 / 21.6 ps of the mean
at SS / TT / FF in run ``bled_ipt_signoff_8``). The hold that this takes from the paths into those
registers is repaired by 9 buffers.

Both domains use synchronous resets, because no ASAP7 scan flop has an asynchronous reset. Each
reset pin goes to a two-flop synchronizer with asynchronous assertion (``ipt_reset_sync``), then
through two plain flops whose output is the domain's synchronous reset. Assertion therefore
reaches all data pins and gate enables on one edge, and a register access is performed whole or
not at all. The synchronizer flops are the only non-scan flops, and ``test_mode`` bypasses them.
Each bank registers its ``rst_n`` input in its first stage and buffers it from there, so the reset
crosses the bank boundary as an ordinary one-cycle path. The interface specification gives the
edges and minimum lengths.

Clock gates are ``ICGx1`` behind the wrapper ``ipt_clock_gate``, whose test enable is ``scan_en``.
The wrapper ORs the domain's synchronized reset into the enable, because a synchronous reset never
reaches a flop whose gate stays closed. The pass-through stages and the held request data of the
register crossing are not reset.

Scan chains stay within one clock domain and within one level. Each bank has four chains of about
860 flops, connected to ``scan_in`` and ``scan_out`` bits 4b to 4b+3. The top has eight ``clk``
chains of about 930 flops on bits 32 to 39 and one ``mgmt_clk`` chain of 86 flops on bit 40. No
chain passes between the bank and top trees, so no lockup latch is needed. The synchronizer
stages stay plain flops, and no chain ends on one. Shift runs at 100 MHz on both clocks
(Targets). The top's chains are cut into strips from west to east and each ends on the flop
nearest its ``scan_out`` pin, so that the run from the last flop to the port stays short.

In ``func`` the bank's timing view still checks each ``scan_in`` pin against ``clk``, because
the view is written with ``scan_en`` free so that the top's shift mode can time the chains. A
bank's ``scan_in`` reaches only the SI pins of its first scan flops, through buffers, and their SE
pins follow ``scan_en`` through buffers, so with ``scan_en`` held at 0 no bank captures a scan
input. ``scripts/scan_isolation.tcl`` proves that on the bank's final database (``make -C flow
bank-scan-isolation``), and a copy with one gate input moved onto ``scan_in[0]`` must fail it.
The same holds at the top: each top ``scan_in`` port reaches only SI pins of the top's first
scan flops, whose SE follows ``scan_en`` through buffers, or a bank's ``scan_in`` pin (``make -C
flow top-scan-isolation``, which runs the bank's proof first, and ``top-scan-isolation-broken``,
which must fail). On those proofs the top's ``func`` mode declares a false path from the
``scan_in`` ports. The ``scan_out`` ports show the chains' last flops, which the interface leaves
undefined in function (``doc/interface.rst``), so ``func`` also cuts paths to them. ``shift``
times both at 10 ns. Before this, ``func`` timed them at 1 GHz, which put the chains' first and
last flops among the port registers: the first flop of one top chain stood 85.5 ps from the
register mean at SS (run ``bled_ipt_signoff_3``).

The two domains meet only in the register handshake: the request level, the acknowledge level,
the held request data and the held read data. The levels pass through ``ipt_sync`` two-flop
synchronizers. The held request data are loaded one ``mgmt_clk`` cycle before the request level
rises and the held read data one ``clk`` cycle before the acknowledge level rises, so both are
stable for at least two synchronizer edges before they are sampled.

Power
-----

The bank grid is M1 and M2 rails with M5 straps that also tie the macros' M4 supply pins. The top
grid is M1 and M2 rails and M5 straps in its own regions, an M8 and M9 mesh, and via stacks from
M8 down to each M5 strap, the banks' included. There are no straps on M6 or M7, which are left to
signals. Drop is analysed with 3 mW for each macro at full read rate (Targets), fed from bumps on
M9 at about 50 um pitch, each given as source points spread under its pad rather than one point.

The top's M5 strap pitch leaves the last pair 42 nm inside the east edge, where the M4 landing
pads of its via stacks block the pass-through output pins. Before detailed routing the flow
removes every supply shape that lies wholly within 0.6 um of the west or east edge
(``flow/bled_ipt/edge_straps.tcl``). The rails there reach the next pair 2.16 um further in.

Six macros at 3 mW over an 85 by 130 um bank are 18 mW on 0.011 mm2, about 1.6 W/mm2 before any
logic. Drops add along the path from a bump through the mesh and a via stack into a bank's
straps and rails. Inside a bank the current runs at most half a strap pitch on M5 and along the
rails between straps, so a bank's own drop stays at a few tenths of a percent. The top's mesh
carries the current of the whole die from the bumps to the via stacks and takes most of the drop.
We therefore split the 3% as 0.5% inside a bank and 2.5% in the top, and each level's locked
limit holds its share.

Timing budgets
--------------

At the slow corner a scan flop's (SDFHx1) clock-to-output is 105 to 135 ps, depending on its
load, and its setup about 25 ps. We plan with 110 ps, the value at a light load. A flop that
drives a heavy load reaches 135 ps and loses 25 ps of its path, so wide fan-outs are driven from
duplicated flops. Every path carries 30 ps of setup uncertainty and the 5% derate on its cells
and wires, clock-to-output included.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Path
     - Logic and wire, about
     - Derivation
   * - Within a level
     - 790 ps
     - (1000 - 30 - 25) / 1.05 - 110
   * - Across the bank boundary
     - 765 ps
     - 790 less the derate on the two clock branches, 2 x 5% x 250 ps
   * - Bank share of a boundary path
     - 120 ps
     - Pin to the first flop, or the last flop to the pin, one buffer and up to 40 um of wire
   * - Top share of a boundary path
     - 645 ps
     - 765 - 120, for crossbar wires up to about 150 um and the gather
   * - Lookup and update inputs
     - 520 ps
     - (1000 - 400 - 30 - 25) / 1.05, with 400 ps outside (Targets)
   * - Lookup and update outputs
     - 435 ps
     - (1000 - 400 - 30) / 1.05 - 110
   * - Pass-through input
     - 470 ps
     - (1000 - 450 - 30 - 25) / 1.05, with 450 ps outside (Targets)
   * - Pass-through output
     - 385 ps
     - (1000 - 450 - 30) / 1.05 - 110
   * - Register port input
     - 4.45 ns
     - (10000 - 5000 - 300 - 25) / 1.05, with 5 ns outside (Targets)
   * - Register port output
     - 4.37 ns
     - (10000 - 5000 - 300) / 1.05 - 110
   * - Flop to macro input
     - 760 ps
     - (1000 - 30 - 1.10 x 50) / 1.05 - 110
   * - Macro output to read register
     - 670 ps
     - (1000 - 30 - 25 - 1.10 x 218) / 1.05
   * - Paths between the clock domains
     - 1.0 ns
     - Bound, see below

The port budgets count from the mean clock arrival at the port registers, which must lie within
30 ps of it. Pass-through stage 1 sits within 25 um of the west pins and stage 2 within 25 um of
the east pins, inside the end columns of about 22 um.

The bank's constraints turn its share into port delays. An input arrives 760 ps after the mean
clock, which leaves 135 ps for the wire and gate to its first flop once the 5% derate on the
bank's 300 ps clock tree is paid. The four valid inputs (``req0_valid``, ``req1_valid``,
``cmd_valid`` and ``cfg_valid``) open clock gates, whose clock pins sit about 160 ps ahead of the
registers and need 70 ps of setup, so they arrive by 500 ps. The top drives each of them straight
from a flop, which leaves it about 360 ps of wire. Outputs leave 690 ps for the top.

Every path between the domains (request level, acknowledge level, held request data, held read
data) is bounded by ``set_max_delay`` of 1.0 ns with ``-ignore_clock_latency`` and a false path for
hold. The handshake allows about 10 ns, because the held data are loaded a cycle ahead of their
level and sampled two synchronizer edges after it. The bound is far tighter so that the crossing
wires stay short wherever they are placed. The reset pins get the same kind of bound into their
synchronizers, one period of their own clock (1.0 ns for ``rst_n``, 10 ns for ``mgmt_rst_n``).

.. list-table:: Placed and routed slack at the slow corner
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Setup WNS
     - Hold WNS
   * - Bank partition
     - +1.2 ps in sign-off after two rounds of the post-route ECO (run ``ipt_bank_signoff_7``)
     - +9.1 ps at FF in sign-off (run ``ipt_bank_signoff_7``)
   * - Top
     - +2.2 ps in sign-off after four rounds of the post-route ECO, on the update port's key
       inputs (run ``bled_ipt_signoff_8``); -17.2 ps and 4 endpoints after three rounds (run
       ``bled_ipt_signoff_6``), -74.6 ps and 363 endpoints after routing (run
       ``bled_ipt_signoff_3``, top run 11)
     - +8.5 ps at FF in sign-off (run ``bled_ipt_signoff_8``)
   * - Flat, across both levels
     - +0.5 ps at SS, TT and FF met (``runs/bled_ipt_flat_timing.txt``, after ``bled_ipt_eco_4``);
       -20.3 ps after ``bled_ipt_eco_3``
     - +6.0 ps at FF, on a path into a bank

The post-route ECO stages of the layout of record route every signal wire again, since the
router's incremental mode stopped with DRT-1231 on both levels (its cause and fix are under Build
and run time). In the bank two rounds met timing (runs ``ipt_bank_eco_5``
and ``ipt_bank_eco_6``). In the top the first two rounds' routing took back what their repair
had reached, because the repair read the clock stage's edits on stale parasitics, and the third
round, with no clock edit and flavour swaps on its routed result, left four setup endpoints
(runs ``bled_ipt_eco_1`` to ``bled_ipt_eco_3``). The fourth round added 11 cells (a clock delay,
a line buffer and 9 hold buffers) and routed only the 20 nets whose pins changed or moved; the
router's incremental mode finished without DRT-1231, in 42 minutes at 8 threads, and the round
met setup, hold and slew (run ``bled_ipt_eco_4``). The flat-timing margin at SS is thin
(+0.5 ps on the update port's key inputs).

Build and run time
------------------

``make signoff`` builds both levels in one pass from a clean checkout. The bank's base flow is
followed by one post-route ECO that routes only the nets it changes, the nets of its new and
resized cells and the kept nets whose wires end on a pin at a gcell line, which would otherwise
stop the router with DRT-1231 (run ``ipt_bank_eco_7``). The top's flow reads: synthesis,
floorplan, placement with each bus's port registers under its pins, clock tree with the branch
balance, repair, global route, detailed route, one post-route ECO (``route_eco.tcl``, a second
pass of the same script only when the first leaves a miss), finish. The four ECO rounds of run
11 (``eco.tcl`` to ``eco4.tcl``, with ``eco_swap.tcl`` and ``eco_slew.tcl``) left the flow once
the one-pass flow had closed the top in the second clean build (``runs/clean_build_2.rst``); they
stand in the history up to commit 5f6eb3b, and their records in ``runs/bled_ipt_eco_1.rst`` to
``runs/bled_ipt_eco_4.rst``.

The bank's pins are fixed by ``flow/ipt_bank/pins.txt`` and it blocks every routing layer whole
in its abstract, so the abstract written from its clock-tree database is byte for byte the
finished bank's. The top is therefore synthesized, floorplanned and placed on views written from
the bank's clock tree on placement estimates (``build/ipt_bank/views_early``) while the bank is
routed. Placement reads a bank view only for pin capacitance and slew, which the routing of the
bank hardly moves. Every later top stage, the top's sign-off and flat timing read the finished
bank's views, and ``bank-views`` stops the build if the two abstracts differ. From the clock tree
on, each top stage runs the flow's step alone and is redone when the content of what it reads
has changed.

.. list-table:: Build schedule, threads at once at most 15
   :header-rows: 1
   :widths: 6 40 12 42

   * - Step
     - Stages
     - Threads
     - Wall time in the release build (commit 5c23d44)
   * - 1
     - Bank to its clock tree, early views
     - 6
     - 7 min
   * - 2
     - Bank to its views and checks, beside the top's synthesis and placement
     - 14 + 1
     - bank 58 min; the top's placement on 1 thread 9 min beside it
   * - 3
     - Bank sign-off, beside the top's clock tree and global route
     - 6 + 8
     - bank sign-off 22 min, top clock tree and global route 20 min
   * - 4
     - Top detailed route
     - 14
     - 39 min
   * - 5
     - Top finish, then its ECO (14) and views
     - 8, 14, 8
     - finish 1.5 min, two ECO passes 66 min, views 1.6 min
   * - 6
     - Top sign-off (9) beside our own checks (6)
     - 9 + 6
     - sign-off 40 min, checks 32 min

The release build (``runs/release_1_0.rst``, ``build/schedule.csv`` of that run) took 3 hours
56 minutes from an empty build folder, and the second clean build (commit 5f6eb3b,
``runs/clean_build_2.rst``) of the same flow 4 hours 3 minutes. The first (commit 10b99ea,
``runs/clean_build_1.rst``) measured steps 1 and 2 with the bank on 6 threads (130 min) and was
stopped at the top's clock-tree stage, which had begun with a second synthesis of the top:
``bank-views`` had written the early views again at the end of the bank stage, and the flow
redoes the top's synthesis whenever a view is newer than its result. The early views are now
written again only when the content of what they are made from changes.

Size estimate
-------------

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Part
     - Estimate (cells)
     - Synthesized
   * - Bank lookup path (registers, four decoders, compare)
     - 6,500
     - not counted per part
   * - Bank engine, move log, bucket hash and matrices, write path
     - 5,500
     - not counted per part
   * - Bank hold, repair and tree buffers, mostly on macro inputs
     - 4,000 to 8,000
     - not counted per part
   * - Top hashes and matrices
     - 4,900
     - not counted per part
   * - Top reorder buffers and schedulers at 16 entries
     - 5,500
     - not counted per part
   * - Top crossbars, dispatcher and register block
     - 4,500
     - not counted per part
   * - Pass-through flops and repeaters
     - 3,000
     - not counted per part

Synthesis is flat, so only the level totals were counted. The bank came out at 14,969 synthesized
cells, and it placed at about 16,000 instances before the clock tree, so it stays under its 22,000
with every unit of the plan in it. The top came out at about 26,000 synthesized cells at
``ROB_DEPTH`` 14, the smallest accepted depth and so the one nearest its 17,000. The reorder
buffers are most of the difference: each entry stores its request (key, tag, bank and both buckets)
and its answer side by side, 123 bits, about 3,400 flops for both ports at 14 entries. We keep the
planned sizes as the specification's estimates and report the measured ones against them.

The bank parts add up to 16,000 to 20,000 against the 22,000 planned, and the top parts to
17,900 against 17,000. These are rough. The first synthesis counts both levels, ``ROB_DEPTH`` is
then set within 14 to 24, and a level that stays off its figure gets its planned size corrected
here with the reason.

The planned sizes are now the measured ones. With ``ROB_DEPTH`` at 14 the top stays at 26,522
synthesized cells against the hand-off sheet's estimate of 17,000, because each reorder entry
keeps its request and its answer. The bank is about 15,000 synthesized cells and 18,000 placed
instances. All levels together come to about 183,000 placed instances against the sheet's
estimate of 193,000. The ``cells`` value in each level's locked limits is a ceiling at twice the
sheet's estimate, not a planned size. The top's placed count includes its hold buffers, so it is
counted again after each routed run.

Verification
------------

The interface specification and the SystemVerilog reference model (``ipt_reference``) come before
the RTL. The relocation protocol (lookups, bucket writes, move log, drain rule and hold) is
model-checked in Murphi before the engine's RTL is written, with one model of its messages and one
of the bank pipeline cycle by cycle. ``make model`` runs them. One self-checking top-level
testbench, written from the specification by another author than the RTL's, tests the banks where
they stand and checks each response and status against the reference model.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``+test=workload``
     - The sustained workload. Prints ``FIGURE lookups_per_cycle`` and gives the activity for
       power.
   * - ``+test=latency``
     - Single lookups, then both ports at full rate on disjoint banks. Prints ``FIGURE
       lookup_latency``, the worst lookup without contention.
   * - ``+test=passthrough``
     - Pass-through data against the input two edges earlier. Prints ``FIGURE
       passthrough_latency``.
   * - ``+test=displacement``
     - A chain of three moves, 32 moves ending in FAIL_MOVES, the homeless key found on both ports,
       updated in the log, deleted and inserted again. Release through the snapshot, and releases
       refused after a payload change, after a delete and reuse of the entry, and without a
       snapshot. FAIL_LOG_FULL with eight homeless entries. FAIL_NO_VICTIM with both slots of a
       bucket uncorrectable, at the first step and after two moves.
   * - ``+test=ecc``
     - Single-bit errors in data and check bits corrected by lookups and removed by a row rewrite,
       an error in an empty slot, a double-bit error flagged, an insert into that row that keeps it
       uncorrectable, an injection aimed at that kept slot with the key updated beside it, looked
       up and deleted, the lost key inserted again, counters, errors kept to their bank.
   * - ``+test=hash``
     - Matrix writes refused while enabled and while work is outstanding, new matrices broadcast,
       enable refused before the clear, clear, enable and refill. A firmware clear with a homeless
       entry and inserts running, and updates offered during the clear. Then the complement of the
       random matrix, with four 32-move inserts on one bucket pair of every bank, so that every key
       bit meets every bucket bit of each bank's relocation hash under one of the two matrices.
   * - ``+test=registers``
     - Reset values (``STATUS`` read in full during the clear after reset, both halves of every
       matrix row), ignored address bits, writes to read-only registers, unmapped addresses, CTRL,
       HASH rows, sticky STATUS bits, bank windows, counters after known traffic, accesses across
       the crossing under traffic.
   * - ``+test=resets``
     - Both resets at their minimum lengths from a random start with work offered from the first
       cycle, each reset alone and both together in mid-traffic, a reset in each cycle of a
       register transfer, an access in the first cycle after each reset, a core reset with
       responses stalled, and a register read cut by a core reset of minimum length falling at
       every 0.125 ns across the acknowledge.
   * - ``+test=backpressure``
     - A stalled response port that fills its buffer while the other port goes on, a delete against
       buffered answers with the old mapping, a held status port that fills the command queue,
       table clears that end with 3, 10 and 16 statuses held at the status port, random stalls.
   * - ``+test=random``
     - Random traffic against the model, with keys crowded onto a few buckets of one bank so that
       moves, failures, homeless entries and a full log happen under traffic.

.. list-table:: Models and our own scripts
   :header-rows: 1
   :widths: 34 66

   * - Model or script
     - Covers
   * - Reference model ``ipt_reference``
     - Expected response, status and register value for each bench check. Its matrix rows after
       reset are its own copy of the interface's table, not the design's package.
   * - Murphi models of the messages and of the bank pipeline
     - Where each key lives between buckets and log, no lost or doubled key, the hold and drain
       rule cycle by cycle with the lookup that arrives a cycle after ``hold`` rises, a clear
       against a running command, and that each command and clear completes. Each
       counterexample becomes a bench test.
   * - Throughput model
     - ``lookups_per_cycle`` with holds and in-order retirement at 14, 16 and 24 entries.
   * - Workload at 14 and 24 entries
     - The workload run on the RTL built with each depth.
   * - Scan shift simulation
     - Shift through all 41 chains on the final netlists, and once through a broken chain.
   * - Four-state reset simulation (Icarus)
     - No control output unknown after either reset, gated flops reached by their reset.
   * - Flat timing
     - Both levels' final netlists and parasitics in one ``sta`` session, slow and fast corners.
   * - Cell-list and SLVT audit
     - Zero instances outside the approved list, SLVT at most 28% of instances per level.
   * - Floorplan check (CI)
     - Utilization at floorplan, halos, pin edges, macro orientation, channel widths, routing
       layers and scan chains.

``signoff`` judges the rest at each level. CI runs ``signoff run --only
lock,design,bench,coverage,mutants`` and ``signoff run --early`` on each level. ``make signoff``
rebuilds both levels and runs the whole command and our scripts.

Four of the 30 mutants drawn for the top survive the bench (26 caught, the bar is 26). None of
them can be seen at the top's ports in a run of practical length, so each stays as a known gap:

.. list-table:: Surviving mutants, top draw
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why the bench does not see it
   * - Lookup counter, byte 3 increment (bank 6)
     - Byte 3 of ``LOOKUP_COUNT`` first changes after 2\ :sup:`24` lookups into one bank, about
       12 minutes of simulation. The same fault on byte 1 fails ``+test=workload``.
   * - Move log clear held low (bank 2)
     - Matters only if the engine writes a log entry in the clear's first cycle. A firmware clear
       starts after every update has returned its status, and no command enters during a clear.
   * - Read pipeline result valid set in reset (bank 4)
     - The result is valid during reset and one cycle after, while the engine is idle, and the
       only register it loads is loaded again by the next command.
   * - Table clear first-row flag held high (bank 6)
     - Matters only if the log is written or a homeless entry is picked in rows 1 to 255 of a
       clear, and the log is empty then.

The hash run also checks that a clear drops every bank's homeless snapshot (status, data
registers and a refused release). Seen to fail with a snapshot that ignores the clear, it does
not catch any of the four.

Two faults outside the draw, each applied to a copy of the frozen RTL at the line named and
simulated with all twelve runs of the top's bench, fail these runs:

.. list-table:: Faults outside the draw
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Runs that fail, and the check
   * - ``ipt_register_core.sv`` line 247: the core reset sets ``clear_needed``
     - ``+test=registers`` alone: ``STATUS`` read during the clear after reset is 0x7, not its
       reset value 0x3. The other eleven runs pass, since the flag drops when that clear ends.
   * - ``ipt_pkg.sv`` line 119: bit 0 of matrix row 0's reset value inverted
     - All twelve. ``+test=registers`` and ``+test=power_up`` on ``HASH_LO[0]`` after reset, the
       others on the bank field of the first statuses.

The reference model takes the matrix rows after reset from its own copy of the interface's table.
It and the bench still take widths, field positions, opcodes, result codes, register offsets,
``ID_VALUE`` and the Hsiao columns from the design's package ``ipt_pkg``. A wrong value among
these moves the bench's expected value along with the design's, and only a check that states the
interface's value as a literal can see it. Which of these constants have such a check has not been
worked through.

RTL freeze
----------

The RTL is frozen at commit 2baed03, the last change to ``rtl/``. It added one top scan chain
(``scan_in`` and ``scan_out`` became 41 bits wide), after the bank's three read gates of each
table became one (commit e513868). Coverage joined CI at the freeze. A later RTL change needs a
reason from a sign-off report, a review finding or a failing test, and is recorded here.
