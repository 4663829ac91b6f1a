Relocation protocol models
==========================

Each bank runs one relocation engine that moves resident entries between its two tables while
lookups keep reading them. A moving entry sits in the move log between its two row writes, the
bank holds lookups off around each row write, and firmware can read and release entries that
were left homeless. We checked this protocol in two Murphi models before the engine RTL was
written. The message model treats the dispatcher, the engine, the move log, the lookup side and
firmware as agents that exchange messages. The pipeline model runs one bank clock by clock with
its lookup pipeline, buckets, move log, ``hold`` and drain count. rumur explores every reachable
state of each, so the results below are proofs at the cut-down sizes, not samples.

The models are ``model/relocation_messages.m`` and ``model/bank_pipeline.m``. The engine
algorithm in both is the one in *Bled-IPT interface*, section Update algorithm.

Sizes
-----

Uncorrectable slots stand in for a fuller table, so four keys reach every outcome of an insert.
With two buckets per table, the four keys cover the four bucket pairs exactly once: key k sits in
T0 bucket (k-1)/2 and T1 bucket (k-1) mod 2.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Design
     - Models
   * - Banks
     - 8
     - 1
   * - Buckets per table, slots per bucket
     - 256, 2
     - 2, 2
   * - Keys, payloads
     - 2^48, 2^38
     - 4, 2
   * - Move-log entries
     - 8
     - 2
   * - Move limit
     - 32
     - 2 (steps 0, 1 and 2 may evict, step 2 prefers slot 1)
   * - Commands per run
     - any
     - a script of 3, or any 2 commands in the free scenario
   * - Lookups in flight in the bank
     - one per pipeline stage
     - messages: 2. Pipeline: one per stage, 1 in the free scenario
   * - Uncorrectable slots
     - any
     - set per scenario, plus up to 2 more in the free scenario, in any idle cycle

Message model
-------------

Each channel holds one message. A receiver that gets a message its state does not expect stops
the check with an error, for example DRAINED while the engine is not reading, FREE on a log entry
that is not homeless, or CLEAR_START while the engine holds a command.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Channel
     - Messages
   * - Dispatcher to engine
     - CMD (opcode, key, payload, sequence number), sent only with the engine's credit
   * - Engine to dispatcher
     - STS (result, moves, sequence number), which also returns the credit
   * - Engine to lookup side
     - HOLD, RESUME
   * - Lookup side to engine
     - DRAINED, once every lookup issued before HOLD has compared the log
   * - Engine to move log, and back
     - COMPARE and MATCH for the engine's start read. ENTER, SWAP, LEAVE, UPDATE, FREE and MARK,
       each answered by DONE
   * - Lookup to move log, and back
     - LOOKUP_COMPARE, LOOKUP_RESULT
   * - Firmware to move log, and back
     - SELECT and SNAPSHOT (``HL_SELECT``), RELEASE and RELEASED or REFUSED (``HL_RELEASE``)
   * - Top clear to bank, and back
     - CLEAR_START, CLEAR_DONE

A lookup is four separate events (issue, bucket read, log compare request, answer), so it can
interleave with anything the engine does. Two lookup slots carry lookups from either port. The
engine's decision and row write are one event, and its log update is a message that the log
applies later. Firmware selects and releases log entries at any time, and the top clear stops
the ports, waits for the credit and for all lookups, then clears the bank.

.. list-table:: Message model scenarios
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Start
     - Commands (firmware snapshots and releases in every scenario)
   * - 0
     - K1 homeless in entry 0. T0 bucket 0 holds K2, T1 is unreadable
     - delete K1 (DELETED), insert K1 (FAIL_NO_VICTIM after 1 move, K2 homeless in entry 0),
       insert K2 (UPDATED)
   * - 1
     - K1 homeless, every candidate slot unreadable
     - insert K1 (UPDATED), delete K1 (DELETED), insert K1 (FAIL_NO_VICTIM at step 0). Clear
   * - 2
     - A chain through K1, K3 and K4
     - insert K2 (FAIL_MOVES, K4 homeless), insert K4 (UPDATED), delete K4 (DELETED). Clear
   * - 3
     - K1 in T0 bucket 0, T1 unreadable
     - insert K2 (FAIL_NO_VICTIM after 1 move), delete K1, insert K1 (FAIL_NO_VICTIM after 1 move)
   * - 4
     - Log full with K3 and K4 homeless
     - insert K2 (FAIL_LOG_FULL), delete K3, insert K2 (INSERTED, 1 move)
   * - 5
     - T0 bucket 0 and T1 bucket 1 unreadable
     - insert K2 (FAIL_NO_VICTIM at step 0), insert K2 (UPDATED), delete K2

Pipeline model
--------------

The model's registers follow the lookup pipeline of the plan. The state between two edges is
the content of these registers.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Register
     - Cycle
     - Work in that cycle
   * - ``issue``
     - 4
     - Top issue register and crossbar wires. The scheduler granted it in cycle 3 with ``hold``
       low
   * - ``bank_input``
     - 5
     - Bank input register, macro address and enable. The array is read at the end of the cycle
   * - ``macro_read``
     - 6
     - Macro data into the read register
   * - ``decode``
     - 7
     - Decode and log compare with the log of this cycle. The answer is checked at the edge

The slot compare and merge stage (cycle 8) samples nothing, so each answer is checked as it
leaves ``decode``. The engine's accesses take the bank input register in a cycle in which no
lookup arrives. Its read passes the same stages plus cycle 8, and the engine decides at the end
of cycle 8. A row write drives the macro for one cycle, and the row and the move log change at
the end of that cycle. The engine may spend any number of extra cycles before a read, between
moves and before a write, so a slower engine is covered too.

``hold`` rises at the edge that takes a command and at the start of each later move, and it
falls in the cycle the row write drives the macro. The drain count is loaded with 3 when
``hold`` rises, and a write waits for it to reach 0.

The model loads ``issue`` in any cycle in which ``hold`` is low, so a lookup reaches the bank
input register at most one cycle after ``hold`` rises. Rules 1 to 3 below and the drain count
rely on this bound. The scheduler keeps it although it picks on a registered copy of ``hold``,
because it cancels a grant, and issues nothing for that port, when the bank's live ``hold`` is
high in the grant cycle.

.. list-table:: Pipeline model scenarios (lookups of any key in any cycle that ``hold`` allows)
   :header-rows: 1
   :widths: 6 34 60

   * - No.
     - Start
     - Commands
   * - 0
     - K1 in T0 bucket 0, T1 bucket 1 unreadable
     - insert K2 (INSERTED, 1 move), insert K2 (UPDATED), delete K1 (DELETED)
   * - 1
     - A chain through K1, K3 and K4
     - insert K2 (FAIL_MOVES, K4 homeless), insert K4 (UPDATED), delete K4 (DELETED)
   * - 2
     - K1 in T0 bucket 0, T1 unreadable
     - insert K2 (FAIL_NO_VICTIM after 1 move, K1 homeless), insert K1 (UPDATED), delete K1
   * - 3
     - T0 bucket 0 and T1 bucket 1 unreadable
     - insert K2 (FAIL_NO_VICTIM at step 0), insert K1 (INSERTED), delete K2 (DELETED)
   * - 4
     - Log full with K3 and K4 homeless
     - insert K2 (FAIL_LOG_FULL), delete K3, insert K2 (INSERTED, 1 move)
   * - 5
     - As 0, with a lookup of K1 in every cycle that ``hold`` allows
     - as 0
   * - 6
     - As 1, and up to two slots turn uncorrectable in idle cycles
     - any two commands

Properties
----------

A run fails on any violated property, on a deadlock, and on a cover that was never reached. The
covers make sure that every outcome of the tables above happens (each failure result, a move
that succeeds, a log hit while a chain runs, released and refused releases, a clear with a
homeless entry).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Property
     - Messages
     - Pipeline
   * - A lookup of a key present throughout its flight hits
     - yes
     - yes
   * - No lookup sees two hits
     - yes
     - yes
   * - A hit returns a payload that was current for that key during the lookup's flight
     - yes
     - yes
   * - A key is never in two places
     - while ``hold`` is low
     - always
   * - An idle bank holds exactly the committed keys, payloads and homeless entries
     - yes
     - yes, without homeless state
   * - Each result matches the committed table at the command's start (UPDATED for a held key,
       DELETED frees it, FAIL_LOG_FULL on a full log, FAIL_MOVES at the limit)
     - yes
     - yes
   * - Statuses leave in command order
     - yes
     - no
   * - A release is done only if the entry is unchanged, and refused only if it changed or the
       release rule refuses it
     - yes
     - no
   * - After a clear, buckets, log and snapshot are empty and no lookup hits
     - yes
     - yes
   * - A row write meets no lookup before its log compare
     - DRAINED
     - assertion
   * - Every command, lookup and clear completes
     - yes
     - yes, also under full lookup load

Left out
--------

* The other banks. Status order across banks depends on the dispatcher's order ring,
  which the models do not contain.
* Reorder buffers and response order per port. The bank sees one lookup a cycle from either
  port, so the pipeline model does not name ports.
* Hash matrices, SEC-DED coding, corrected errors, status bit 13, counters, error injection,
  the register crossing and resets. A slot is either clean or uncorrectable.
* Firmware in the pipeline model. A release is a one-cycle log change while no command for its
  key is being decided, the same kind of change as the delete of a homeless key, which the model
  contains.
* The clear appears only in message scenarios 1 and 2 and once per run, to keep the run short.
* The scheduler's picks and the yield between the ports. The model assumes only the bound on
  arrivals after ``hold`` rises, which the live-hold cancel of the grant keeps.

The smaller log and move limit change no rule, since a chain uses one log entry at any size and
the limit check is one comparison.

Runs
----

Both models were run with ``make -C model model`` (rumur v2025.02.02, 4 threads, deadlock
detection ``stuck``), which took 2 min 25 s with the builds on the shared machine. The times
below are the checkers' own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 12 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``relocation_messages``
     - 2,204,608
     - 10,131,007
     - 83 s
     - pass, all 14 covers hit
   * - ``bank_pipeline``
     - 1,073,821
     - 3,321,807
     - 36 s
     - pass, all 7 covers hit

``make -C model model-bug`` applies each patch under ``model/bugs/`` to a copy of its model in
``build/model/bugs`` and passes only if the checker finds a counterexample for every one
(``BUG=name`` runs one). All six were found.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Patch
     - Rule broken
     - Checker's finding
   * - ``hold_drops_at_read``
     - ``hold`` falls when the read returns, before the row write
     - lookup sees two hits, 12 rules in
   * - ``victim_leaves_log_at_read``
     - The entry in hand leaves the log when the read of its move is issued
     - lookup missed a present key, 12 rules in
   * - ``hold_with_port_only``
     - ``hold`` rises only when the read wins the bank port
     - liveness violated under full lookup load
   * - ``resume_before_log_update``
     - Lookups resume before the log has taken the step's update
     - lookup missed a present key, 14 rules in
   * - ``release_during_decision``
     - ``HL_RELEASE`` ignores a command for the same key
     - release of an entry that changed since its snapshot, 35 rules in
   * - ``clear_before_status``
     - The clear starts before the running command's status
     - CLEAR_START while the engine is busy, 5 rules in

Rules for the specification
---------------------------

The models forced these decisions. The interface specification and the plan should state them
as written here.

#. The engine raises ``hold`` when it takes a command and when it starts each later move, before
   its read has the bank port. The read then takes the bank input register in the first cycle
   in which no lookup arrives, at most two cycles later. If ``hold`` rose only when the read won
   the port, lookups to one bank in every cycle would starve the engine.
#. ``hold`` stays high until the row write drives the macro, and it may fall in that cycle.
   Between the moves of a chain it may be low, and lookups issued then find the entry in hand in
   the log.
#. The move log changes in the cycle of the row write that moves the entry. It must not change
   earlier, because lookups issued before ``hold`` rose still compare the log up to three cycles
   after it.
#. The drain count of 3 cycles from ``hold`` never delays a write. The read needs four cycles
   from the port to the decision, so the last lookup issued before ``hold`` has compared the log
   before the write can start. The pipeline model asserts that the count has expired at every
   decision. The RTL may keep the count as a check.
#. ``HL_RELEASE`` is refused while a command for the snapshot's key is between its arrival at
   the bank and its first log or row write, as *Bled-IPT interface*, section Homeless entries,
   states. Releases of other keys during a command are safe, and the model reaches them.
#. FAIL_LOG_FULL is decided on the log as the engine read it at the command's start. A release
   that frees an entry later in the same command does not change the result. The first run of
   the message model with the release rule stopped here, and the rule above is the fix.
#. A release compares contents. An entry that was deleted and written again with the same key,
   payload and homeless state is released, which is harmless because firmware holds exactly that
   mapping. The interface line "A change after it makes the next release refused" should read
   "a change of key, payload or homeless state".
#. FAIL_NO_VICTIM at step 0 leaves the new key homeless in the free log entry that the start
   read found, with moves 0. When step 32 evicts, the entry it displaces stays homeless and the
   result is FAIL_MOVES. This agrees with the reference model.
#. A chain holds one log entry from its first eviction to its end. Each later victim takes the
   entry that the entry in hand leaves in the same write.
#. The top starts a bank clear only after the bank has produced the status of every command it
   took. An empty command queue is not enough.

Bench tests from the counterexamples
------------------------------------

Each counterexample becomes one bench test, run on the RTL at full size. Keys are chosen with the
reset matrices to crowd one bank, and ``ERR_INJ`` double-bit errors make slots uncorrectable where
a full bucket is needed.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Source
     - Stimulus
     - Expected outcome
   * - ``hold_drops_at_read``, ``resume_before_log_update``
     - Resident A in slot 0 of the new key's T0 bucket, both candidate buckets full. Lookups of A
       on both ports in every cycle from 10 cycles before the insert is taken until 10 cycles
       after its status.
     - Every lookup of A hits with A's payload. The insert ends INSERTED with moves 1.
   * - ``victim_leaves_log_at_read``
     - A chain of three moves, then one that reaches 32 moves. Lookups of each displaced key in
       every cycle on both ports.
     - Every displaced key hits with its own payload in every response. After FAIL_MOVES the
       last displaced key still hits, from the log.
   * - ``hold_with_port_only``
     - Both ports offer lookups to the insert's bank in every cycle while an insert with moves
       runs in that bank.
     - The status arrives before the bench's command watchdog fires, and the lookups stay
       correct.
   * - ``release_during_decision``
     - K homeless. ``HL_SELECT`` its entry, then a delete of K, with ``HL_RELEASE`` swept over
       every cycle from the command's transfer to its status. Repeat with an insert of K with a
       new payload.
     - Never both: either the release is done and the delete gives NOT_FOUND (the insert gives
       INSERTED), or the release is refused and the delete gives DELETED (the insert UPDATED and
       K keeps the new payload). Lookups of K agree.
   * - Rule 6
     - Log full of homeless entries. ``HL_SELECT`` one, insert an absent key, and write
       ``HL_RELEASE`` in each cycle of that command.
     - The insert gives FAIL_LOG_FULL unless the release landed before the command reached the
       bank. No key is lost, and a second insert of the key succeeds.
   * - Rule 7
     - K homeless with payload P in entry e. ``HL_SELECT`` e, delete K, insert K with payload P so
       that it ends homeless in e again, then ``HL_RELEASE``.
     - The release is done, and lookups of K miss.
   * - ``clear_before_status``
     - A homeless entry present. ``CTRL.clear`` written while an insert with a long chain runs.
     - The insert's status leaves first. Afterwards the bank's log valid map is 0 and lookups of
       every key miss, the homeless one included.
