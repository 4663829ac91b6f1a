Bled-IPT interface
==================

Bled-IPT translates a 48-bit key (16-bit address-space ID and 32-bit virtual page number) into a
38-bit payload that names a remote node and frame. The table holds up to 8,192 entries in eight
banks, each a two-choice cuckoo hash with two tables of 256 buckets and two slots per bucket.
Two lookup ports answer one request a cycle each, in order per port. One update port inserts and
deletes keys. A register port on the management clock controls the block and reads its counters
and error state. A 576-bit pass-through bus crosses the block with a fixed delay.

This page states what can be seen at the ports and registers. The field positions, codes and
register offsets below are also constants of the package ``ipt_pkg``. A "cycle" or an "edge" is a
``clk`` cycle or rising edge unless it says ``mgmt_clk``.

Ports
-----

The top module is ``bled_ipt`` with one parameter, ``ROB_DEPTH`` (reorder-buffer entries per
lookup port, default 14, accepted range 14 to 24).

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in function, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous.
   * - ``mgmt_clk``
     - in
     - 1
     - Management clock, 100 MHz, asynchronous to ``clk``.
   * - ``mgmt_rst_n``
     - in
     - 1
     - Management reset, active low, asynchronous.
   * - ``test_mode``
     - in
     - 1
     - 1 bypasses the reset synchronizers for scan test. Held at 0 in function.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of the clock gates. Held at 0 in function.
   * - ``scan_in``
     - in
     - 41
     - Chain inputs. Bit 4b+c is chain c of bank b (bits 31:0), bits 39:32 are the top's
       ``clk`` chains and bit 40 its ``mgmt_clk`` chain. Not read in function.
   * - ``scan_out``
     - out
     - 41
     - Chain outputs, same numbering. Low in the RTL, connected when the chains are stitched.
       Undefined in function: they show the chains' last flops, and are timed only in scan
       shift, at 100 MHz.

.. list-table:: Lookup port P (P = 0, 1), clock ``clk``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``lkP_req_valid``
     - in
     - 1
     - Request present.
   * - ``lkP_req_ready``
     - out
     - 1
     - The port takes the request at an edge where valid and ready are both high.
   * - ``lkP_req_data``
     - in
     - 64
     - Request, fields below.
   * - ``lkP_rsp_valid``
     - out
     - 1
     - Response present.
   * - ``lkP_rsp_ready``
     - in
     - 1
     - The response leaves at an edge where valid and ready are both high.
   * - ``lkP_rsp_data``
     - out
     - 56
     - Response, fields below.

.. list-table:: Update port, clock ``clk``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``upd_cmd_valid``, ``upd_cmd_ready``
     - in, out
     - 1
     - Command handshake.
   * - ``upd_cmd_data``
     - in
     - 128
     - Command, fields below.
   * - ``upd_sts_valid``, ``upd_sts_ready``
     - out, in
     - 1
     - Status handshake.
   * - ``upd_sts_data``
     - out
     - 16
     - Status, fields below.

.. list-table:: Register port, clock ``mgmt_clk``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Access request, held by the master until ``reg_ack``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 16
     - Byte address. Bits 1:0 are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - High for exactly one cycle when the access is done.
   * - ``reg_err``
     - out
     - 1
     - With ``reg_ack``, the address is unmapped.
   * - ``reg_rdata``
     - out
     - 32
     - With ``reg_ack``, read data (0 for a write).

.. list-table:: Pass-through, clock ``clk``
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``pt_in_data``
     - in
     - 576
     - Receive bus from the fabric MAC (west edge).
   * - ``pt_out_data``
     - out
     - 576
     - Receive bus towards the DMA engine (east edge).

Fields
~~~~~~

The payload has the same layout wherever it appears: frame in bits 19:0, node in bits 31:20 and
attributes in bits 37:32.

.. list-table:: Lookup request and response
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Bits
     - Field
   * - ``lkP_req_data``
     - 31:0
     - Key bits 31:0, the virtual page number.
   * -
     - 47:32
     - Key bits 47:32, the address-space ID.
   * -
     - 63:48
     - Tag, returned unchanged in the response.
   * - ``lkP_rsp_data``
     - 19:0
     - Frame.
   * -
     - 31:20
     - Node.
   * -
     - 37:32
     - Attributes.
   * -
     - 39:38
     - Lookup status (table below).
   * -
     - 55:40
     - Tag of the request.

.. list-table:: Update command and status
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Bits
     - Field
   * - ``upd_cmd_data``
     - 47:0
     - Key.
   * -
     - 85:48
     - Payload (frame, node, attributes).
   * -
     - 121:120
     - Opcode: 2'b01 insert, 2'b10 delete. 2'b00 and 2'b11 are bad opcodes.
   * -
     - 119:86, 127:122
     - Reserved, ignored.
   * - ``upd_sts_data``
     - 3:0
     - Result (table below).
   * -
     - 9:4
     - Moves, 0 to 32.
   * -
     - 12:10
     - Bank of the key.
   * -
     - 13
     - An uncorrectable slot was met in the key's two candidate buckets.
   * -
     - 15:14
     - Zero.

Handshakes
~~~~~~~~~~

The lookup and update ports use valid and ready. A transfer takes place at a rising edge where
both are high. No output depends combinationally on an input. Once ``lkP_rsp_valid`` or ``upd_sts_valid`` is high, it stays
high with the same data until the transfer, unless a core reset intervenes. The block samples request and command data only at
the edge of the transfer, so a master may change or withdraw a request that has not been taken.

Lookups
-------

A lookup hashes its key to a bank and to one bucket in each of the bank's two tables, reads both
buckets, corrects single-bit errors, and compares the four slots and the bank's move log with the
key. A key is stored in at most one place (see `SEC-DED code`_ for the exception), and a response
never merges two places.

.. list-table:: Lookup status (``lkP_rsp_data[39:38]``)
   :header-rows: 1
   :widths: 12 20 68

   * - Code
     - Name
     - Meaning
   * - 2'b00
     - miss
     - The key is in no slot and not in the move log, and all slots read decoded clean or
       corrected.
   * - 2'b01
     - hit
     - The key is in a slot or in the move log. The payload is returned.
   * - 2'b10
     - uncorrectable
     - No hit, and at least one of the four slots read is uncorrectable.
   * - 2'b11
     - never returned
     -

The payload bits are zero unless the status is hit. A hit in a slot with a corrected error
returns the corrected payload with status hit. Lookups do not write the table. A corrected
error therefore stays in the memory until an update rewrites that bucket.

Each port returns its responses in the order it took the requests. With ``lkP_rsp_ready`` high,
no update holding the bank, and no lookup of the other port asking for the same bank, a port
returns each response 11 edges after the edge that took its request, and it can take a request
every cycle. The limit is 12 edges. Latency is counted from the edge of the request transfer to
the edge of the response transfer. An insert or a delete holds its bank from its arrival there
until its last row write, and one with m moves adds at most 6(m + 1) + 3 edges to the latency of
a lookup of that bank (201 edges for a 32-move insert). The waits of commands of one bank that
follow each other add up.

``lkP_req_ready`` is high unless the port's reorder buffer holds ``ROB_DEPTH`` lookups whose
responses have not left, ``CTRL.enable`` is 0, a table clear is running or the core is in reset.
A port alone at one request a cycle uses about 11 entries and does not fill a buffer of 14 or
more unless responses are held back or a bank is held.

Updates
-------

The update port takes one command per transfer. The bank of the key's hash executes it, one
command at a time per bank in the order taken. Commands for different banks run in parallel,
and the statuses leave in the order the commands were taken. A command goes to its bank once
every earlier command has gone to its own and that bank has produced the status of its previous
command. ``upd_cmd_ready`` is high unless ``CTRL.enable`` is 0, a table clear is running, the core
is in reset, 4 commands taken have not yet gone to their banks, or 16 commands taken have not
had their statuses leave. The port therefore fills when commands arrive faster than the banks
finish them or when statuses are not taken, and a command taken always reaches its bank while
statuses wait at ``upd_sts``.

.. list-table:: Update result (``upd_sts_data[3:0]``)
   :header-rows: 1
   :widths: 6 18 76

   * - Code
     - Name
     - Meaning
   * - 0
     - INSERTED
     - Insert of an absent key, now stored. Moves is the number of resident entries relocated.
   * - 1
     - UPDATED
     - Insert of a present key (in a slot or in the move log, homeless included). The payload
       was replaced in place and moves is 0.
   * - 2
     - DELETED
     - Delete of a present key (in a slot or a homeless log entry), now removed.
   * - 3
     - NOT_FOUND
     - Delete of an absent key. Nothing changed.
   * - 4
     - FAIL_MOVES
     - The 32nd move displaced another entry, which stays homeless in the move log. The new
       key is stored and moves is 32.
   * - 5
     - FAIL_LOG_FULL
     - Insert of an absent key while the bank's move log had no free entry at the start of the
       command. Nothing changed, even if a candidate bucket had a free slot.
   * - 6
     - FAIL_NO_VICTIM
     - A step met a bucket with no free slot and no permitted victim. The entry in hand stays
       homeless in the move log.
   * - 7
     - BAD_OPCODE
     - Opcode 2'b00 or 2'b11. No bucket is read. Nothing changed, moves is 0, bit 13 is 0, and the
       bank field is still the key's bank.

The bank field is the key's bank for all results. Bit 13 is set when a slot of the key's two
candidate buckets decoded uncorrectable at the start of the command. Slots read later during
relocation do not set it. No key is ever lost by a failed insert. After FAIL_MOVES and
FAIL_NO_VICTIM all keys, the new one included, can still be found, one of them as a homeless
entry of the move log.

Update algorithm
~~~~~~~~~~~~~~~~

For an insert or a delete, the bank computes the key's T0 bucket b0 and T1 bucket b1 from its own
matrix copy (registers ``MAT_*``) and reads both buckets and the move log, exactly as a lookup does.
Then:

#. Delete. If the key is in a slot of b0 or b1, that slot is written all zero and the result is
   DELETED. If the key is in a homeless log entry, the entry is freed and the result is DELETED.
   Otherwise the result is NOT_FOUND.
#. Insert of a key in a slot. The slot is rewritten with the new payload, UPDATED.
#. Insert of a key in the move log. The log entry takes the new payload and stays homeless,
   UPDATED.
#. Insert of an absent key with no free log entry. FAIL_LOG_FULL.
#. Insert of an absent key. The first free slot in the order T0 b0 slot 0, T0 b0 slot 1,
   T1 b1 slot 0, T1 b1 slot 1 takes the entry, INSERTED with moves 0.
#. Otherwise the insert relocates, as described next.

Relocation runs in steps s = 0, 1, 2 and so on. The entry in hand E is the new key at step 0.
Step s writes E into table t(s), in E's bucket of that table, where t(0) is T0 and each later
step uses the other table from the one E was evicted from. The victim is slot 0 at steps 0 and
1, slot 1 at steps 2 and 3, slot 0 at steps 4 and 5, and so on (bit 1 of s). If that slot is
uncorrectable the other slot is taken. If both slots are uncorrectable, the command ends at once
with FAIL_NO_VICTIM and moves = s, and E stays in the move log as homeless.

The victim V enters the move log in the same cycle that E overwrites its slot, and from step 1
on E leaves the log in that same write. The bank then reads V's bucket in the other table. If it
has a free slot (slot 0 first), V is written there, leaves the log, and the result is INSERTED
with moves = s + 1. Otherwise V becomes the entry in hand of step s + 1. When step 32 has to
evict, the entry it displaces stays homeless in the log, without a read of its other bucket, and
the result is FAIL_MOVES with moves 32. An insert that ends INSERTED or FAIL_MOVES with m moves
has made m + 1 row writes, so an insert makes at most 33. One that ends FAIL_NO_VICTIM at step s
has made s row writes.

An example: key K finds b0 and b1 full, and A sits in slot 0 of T0 bucket b0. Step 0 writes K
over A, and A enters the log. A's T1 bucket has a free slot 1, and A is written there and leaves
the log. The status is INSERTED with moves 1, after two row writes.

A row write rewrites the whole bucket from the bank's corrected copy of it, which also repairs
a corrected error in the other slot. The move log has 8 entries per bank. One
relocation uses at most one entry at a time. Which free entry a command takes is free. A homeless
entry keeps its entry number until it leaves the log, and it stays until a delete of its key,
a release by firmware (see `Homeless entries`_), a table clear or a core reset.

Keys, hashes and stored slots
-----------------------------

Hash output bit i is the parity of the key ANDed with matrix row i. Rows 0 to 2 give the bank
(bit i from row i), rows 3 to 10 the T0 bucket (bit i from row 3+i) and rows 11 to 18 the T1
bucket (bit i from row 11+i). Lookups and the choice of bank use the top's rows (``HASH_*``).
Each bank keeps its own copy of rows 3 to 18 (``MAT_*``) for its relocations.

.. list-table:: Matrix rows after reset (``HASH_ROW_RESET``)
   :header-rows: 1
   :widths: 10 30 30 30

   * - Row
     - Value
     - ``HASH_HI`` / ``HASH_LO``
     - Hash output bit
   * - 0
     - 48'hF5D1_1D50_750F
     - 0xF5D1 / 0x1D50750F
     - bank bit 0
   * - 1
     - 48'hDB3B_6486_A929
     - 0xDB3B / 0x6486A929
     - bank bit 1
   * - 2
     - 48'hC22A_FC34_E72C
     - 0xC22A / 0xFC34E72C
     - bank bit 2
   * - 3
     - 48'h9A16_7E63_5BF8
     - 0x9A16 / 0x7E635BF8
     - T0 bucket bit 0
   * - 4
     - 48'h4694_842A_C221
     - 0x4694 / 0x842AC221
     - T0 bucket bit 1
   * - 5
     - 48'h501A_07DE_3D91
     - 0x501A / 0x07DE3D91
     - T0 bucket bit 2
   * - 6
     - 48'hAE4E_DBB0_32DD
     - 0xAE4E / 0xDBB032DD
     - T0 bucket bit 3
   * - 7
     - 48'h849F_BDD8_9F1E
     - 0x849F / 0xBDD89F1E
     - T0 bucket bit 4
   * - 8
     - 48'h00F6_2B72_E3BB
     - 0x00F6 / 0x2B72E3BB
     - T0 bucket bit 5
   * - 9
     - 48'hDDE5_8FE1_4EE0
     - 0xDDE5 / 0x8FE14EE0
     - T0 bucket bit 6
   * - 10
     - 48'h3480_0000_F66A
     - 0x3480 / 0x0000F66A
     - T0 bucket bit 7
   * - 11
     - 48'hDEA9_1521_AB2A
     - 0xDEA9 / 0x1521AB2A
     - T1 bucket bit 0
   * - 12
     - 48'h3B13_F99A_4911
     - 0x3B13 / 0xF99A4911
     - T1 bucket bit 1
   * - 13
     - 48'hFA70_B8C4_1C42
     - 0xFA70 / 0xB8C41C42
     - T1 bucket bit 2
   * - 14
     - 48'h4E4C_B2F6_F30E
     - 0x4E4C / 0xB2F6F30E
     - T1 bucket bit 3
   * - 15
     - 48'h4DBD_E76A_23D6
     - 0x4DBD / 0xE76A23D6
     - T1 bucket bit 4
   * - 16
     - 48'h3421_80CA_CA22
     - 0x3421 / 0x80CACA22
     - T1 bucket bit 5
   * - 17
     - 48'hCCB7_F7E8_83BF
     - 0xCCB7 / 0xF7E883BF
     - T1 bucket bit 6
   * - 18
     - 48'h998D_A382_E8C3
     - 0x998D / 0xA382E8C3
     - T1 bucket bit 7

A slot holds 88 data bits: bit 0 valid, bits 48:1 key, bits 86:49 payload and bit 87 reserved (0).
Its 96-bit code is the data in bits 87:0 and eight check bits in bits 95:88.

SEC-DED code
~~~~~~~~~~~~

The code is a Hsiao code with 88 data and 8 check bits. Data bit i has an 8-bit column. Bits 0 to
55 take the 56 columns of weight 3 in increasing numeric order (8'h07, 8'h0B, 8'h0D, 8'h0E,
8'h13 and so on up to 8'hE0). Bits 56 to 87 take the first 32 columns of weight 5 in increasing
order (8'h1F, 8'h2F, 8'h37 and so on up to 8'hB5). Check bit j has column 1 << j.

* Encode: the check bits are the XOR of the columns of all set data bits. All-zero data has
  all-zero check bits, so an empty slot is all zero. A slot with valid set, key 0 and payload 0
  has data 88'h1 and check bits 8'h07.
* Decode: the syndrome is the stored check bits XOR the check bits recomputed from the stored
  data. Syndrome 0 is clean. A syndrome equal to a column is corrected by inverting that one
  bit, data or check. Any other syndrome is uncorrectable.
* A slot is free when it decodes clean or corrected with valid 0.
* An uncorrectable slot is neither free nor a victim, and no key compare is made with it.
  When its bucket is written, it is written back with its stored data bits unchanged and check
  bits equal to the encoded check bits with bits 0 and 1 inverted (syndrome 8'h03), and it stays
  uncorrectable until a table clear.

A key whose own slot became uncorrectable cannot be found. Its lookups report uncorrectable, a
delete of it reports NOT_FOUND with bit 13 set, and a new insert stores it in another slot.
A further error in such a slot, beyond what the code detects, can make its syndrome correctable
again (an error in check bit 0 or 1 turns 8'h03 into a column), and the key is then found in two
places. The bank takes the first match in the order T0 slot 0, T0 slot 1, T1 slot 0, T1 slot 1
and move log. A lookup returns that place's payload, an insert updates that place and a delete
removes that place alone, so a later lookup finds the other copy until it is deleted too.

Bucket rows and memories
~~~~~~~~~~~~~~~~~~~~~~~~

A bucket is one 192-bit row {slot 1, slot 0} at address b (the bucket index) in three 256 x 64
macros. Table T0 uses macros 0 to 2, table T1 macros 3 to 5.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Word (macro of T0, T1)
     - Row bits
     - Contents
   * - 0 (0, 3)
     - 63:0
     - Slot 0 code bits 63:0.
   * - 1 (1, 4)
     - 127:64
     - Bits 31:0 hold slot 0 code bits 95:64, bits 63:32 hold slot 1 code bits 31:0.
   * - 2 (2, 5)
     - 191:128
     - Slot 1 code bits 95:32.

Both slots share word 1, so a fault in one word 1 row can make both slots of a bucket
uncorrectable.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four
until it sees ``reg_ack`` high. ``reg_ack`` is high for exactly one ``mgmt_clk`` cycle, and
``reg_rdata`` and ``reg_err`` are valid in that cycle. The master drops ``reg_req`` in the next
cycle. The block starts a new access only after it has seen ``reg_req`` low, and its reset leaves
it as if it had seen ``reg_req`` low. An unmapped address gives ``reg_err`` = 1, read data 0, and a
write to it is ignored. Reading a write-only register returns 0, and writing a read-only
register is ignored without an error. Reserved bits read as 0 and ignore writes.

The registers live in the core domain. The management side registers the request and its data,
and a four-phase request and acknowledge pair crosses between the domains through two-flop
synchronizers. The held request data changes only while both the request level and the
synchronized acknowledge are low. Without a reset, an access completes within 12 ``mgmt_clk``
cycles, counted from the first ``mgmt_clk`` edge that samples ``reg_req`` high to the first edge
that samples ``reg_ack`` high, including the return of the previous access's handshake.

Registers
---------

Reset values are those after a core reset. Addresses are byte addresses.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 14 16 12 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4950_5401
     - Block identifier.
   * - 0x0004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] enable. [1] clear, write 1 to start a table clear, reads 0.
   * - 0x0008
     - STATUS
     - RO, W1C [9:8]
     - 0x0000_0003
     - [0] enabled. [1] clear busy. [2] clear needed. [3] idle. [8] enable refused (sticky).
       [9] matrix write refused (sticky). Writing 1 to bit 8 or 9 clears it.
   * - 0x000C
     - CONFIG
     - RO
     - 0x0000_080E
     - [4:0] ``ROB_DEPTH`` (14 by default). [11:8] 8, the number of banks.
   * - 0x0010
     - LK0_COUNT
     - RO
     - 0
     - Requests taken on lookup port 0.
   * - 0x0014
     - LK1_COUNT
     - RO
     - 0
     - Requests taken on lookup port 1.
   * - 0x0018
     - UPD_COUNT
     - RO
     - 0
     - Statuses taken on the update port.
   * - 0x001C
     - UPD_FAIL_COUNT
     - RO
     - 0
     - Statuses taken with result 4, 5 or 6.
   * - 0x0100 + 8r
     - HASH_LO[r]
     - RW
     - row r [31:0]
     - Matrix row r bits 31:0, r = 0 to 18.
   * - 0x0104 + 8r
     - HASH_HI[r]
     - RW
     - row r [47:32]
     - [15:0] matrix row r bits 47:32.
   * - 0x1000 + 0x100b
     - bank b window
     - below
     -
     - Bank b = 0 to 7, byte offsets below.

STATUS reads 0x0000_0003 right after a core reset, because the table clear that follows the reset
is running, and 0x0000_0001 once it has finished. Its bits are:

* enabled: the value of ``CTRL.enable``.
* clear busy: a clear has been started and has not finished. It is set from the write that
  starts a clear (by its ``reg_ack``) and during the clear that follows a core reset.
* clear needed: set by an accepted matrix write, cleared when a clear finishes.
* idle: ``CTRL.enable`` is 0, all lookups taken have left their response ports, all commands
  taken have left their statuses, no bank engine holds a command and no clear is running.

All other addresses below 0x1800 that the tables do not list, and all addresses from 0x1800 up,
are unmapped.

.. list-table:: Bank window registers (offset within the window)
   :header-rows: 1
   :widths: 12 16 10 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - BANK_STATUS
     - RO
     - 0x0002_0000
     - [7:0] homeless map (bit e: log entry e is homeless). [15:8] log valid map. [16] engine
       busy. [17] clear busy.
   * - 0x04
     - ERR_INJ
     - RW
     - 0
     - [6:0] bit a. [14:8] bit b. [15] bit b enable. [16] slot. [17] table. [31] arm.
   * - 0x08
     - CORR_COUNT
     - RO
     - 0
     - Corrected slots read by lookups and by the engine.
   * - 0x0C
     - UNCORR_COUNT
     - RO
     - 0
     - Uncorrectable slots read by lookups and by the engine.
   * - 0x10
     - LOOKUP_COUNT
     - RO
     - 0
     - Lookups answered by this bank.
   * - 0x14
     - HIT_COUNT
     - RO
     - 0
     - Lookups of this bank with status hit.
   * - 0x20
     - HL_SELECT
     - WO
     -
     - [2:0] log entry e. Takes a snapshot of entry e.
   * - 0x24
     - HL_STATUS
     - RO
     - 0
     - [0] snapshot valid. [3:1] entry of the last ``HL_SELECT``. [4] last release done. [5] last
       release refused.
   * - 0x28
     - HL_DATA0
     - RO
     - 0
     - Snapshot key bits 31:0.
   * - 0x2C
     - HL_DATA1
     - RO
     - 0
     - [15:0] snapshot key bits 47:32. [31:16] snapshot payload bits 15:0.
   * - 0x30
     - HL_DATA2
     - RO
     - 0
     - [21:0] snapshot payload bits 37:16.
   * - 0x34
     - HL_RELEASE
     - WO
     -
     - Any write asks to free the snapshot's entry.
   * - 0x80 + 8i
     - MAT_LO[i]
     - RW
     - row 3+i [31:0]
     - This bank's copy of matrix row 3+i, bits 31:0, i = 0 to 15.
   * - 0x84 + 8i
     - MAT_HI[i]
     - RW
     - row 3+i [47:32]
     - [15:0] bits 47:32 of the same row.

Other offsets in a window are unmapped. Every counter is 32 bits wide and wraps at 2^32. Counters
count from the core reset and are not changed by a table clear. A counter read returns its value
in one cycle of the access. The corrected and uncorrectable counters count slots, not accesses.
A lookup and the first read of a command see four slots, and each later read of a relocation sees
the two slots of one bucket. One access can add up to four.

Matrix change, enable and clear
-------------------------------

Rules for ``CTRL`` and the matrices:

* A write to ``HASH_LO`` or ``HASH_HI`` while STATUS.idle is 0 is ignored and sets STATUS[9].
* An accepted ``HASH_*`` write changes the top's row and sets STATUS[2]. For rows 3 to 18 the same
  row of all eight bank copies is written too.
* A write with ``CTRL.enable`` = 1 while STATUS[1] or STATUS[2] is set leaves enable as it was and
  sets STATUS[8]. The check uses STATUS as it was before the write. A write with enable = 0
  always clears it.
* A write with ``CTRL.clear`` = 1 starts a clear, unless one is running, in which case the bit is
  ignored. A write with both bits set is judged for enable first and then starts the clear.
* A clear that finishes clears STATUS[2].
* ``MAT_*`` writes through a bank window change only that bank's copy, at once and without the
  idle check. The engine then places entries by a matrix that lookups do not use, so firmware
  writes the matrices through ``HASH_*`` and reads the copies back through the windows.

While ``CTRL.enable`` is 0, both lookup ports and the update port are not ready, and the work they
have taken completes normally. When ``reg_ack`` returns for a write that clears enable, no port is
ready any longer.

A table clear, started by ``CTRL.clear`` or by the end of a core reset, does the following:

#. Stops taking lookups and commands (ready low on all three ports).
#. Waits until all commands taken have their statuses produced by their banks and all lookups
   taken have their answers from their banks. Those statuses and responses still leave their ports normally,
   during or after the clear, and reflect the table before the clear.
#. Writes all buckets of both tables in all banks to zero (256 rows, banks in parallel), and
   empties all move-log entries, homeless ones included, and all homeless snapshots.
#. Clears STATUS[1] and STATUS[2], and the ports are ready again if ``CTRL.enable`` is 1.

After a core reset the ports become ready within 300 edges after ``rst_n`` rises.

A matrix change follows this sequence, for example to rehash after a run of FAIL_MOVES:

#. Write STATUS = 0x300 and CTRL = 0, then read STATUS until idle (bit 3) is 1.
#. Write the ``HASH_LO`` and ``HASH_HI`` rows.
#. Write CTRL = 2 to clear, then read STATUS until bit 1 is 0.
#. Write CTRL = 1 and read STATUS to see that bit 8 stayed 0.

Homeless entries
----------------

A write to ``HL_SELECT`` takes a snapshot of move-log entry e (key and payload). The snapshot is
valid only if that entry is homeless at the time. A later change of the entry leaves the snapshot
as it was. ``HL_DATA0`` to ``HL_DATA2`` return the snapshot and read 0 while it is not valid. A
write to ``HL_RELEASE`` frees the entry when all of these hold:

* The snapshot is valid.
* The entry is still homeless with the same key and payload as the snapshot.
* The bank's engine does not hold a command for the snapshot's key in its first step, from the
  command's arrival at the bank until its first row or log write (or its status, if it writes
  nothing).

Otherwise the release is refused. Either way the snapshot becomes invalid, and HL_STATUS[4] or
HL_STATUS[5] reports the outcome until the next release. ``HL_SELECT`` does not change bits 4
and 5.

Firmware reads the entry with ``HL_SELECT`` and the three data registers, stores or reinserts the
mapping elsewhere, and then writes ``HL_RELEASE``. If the release is refused, the entry changed
after the snapshot (a delete, a new payload, or another entry in its place), and firmware reads
again.

Error injection
---------------

When ``ERR_INJ.arm`` is 1, the next row write of the selected table in this bank by the engine
inverts bit a, and bit b if enabled, of the selected slot's 96-bit code as written. With a = b
that one bit is inverted. A bit number above 95 selects nothing. A selected slot that the write
keeps as uncorrectable takes no injection and is written with syndrome 8'h03 (see
`SEC-DED code`_). Either way the write clears ``arm``, and the other fields keep their values. A
row write counts even if the command changes only the other slot, since the whole row is
rewritten. The writes of a table clear do not take the injection and leave it armed.

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one key, bucket, bank or register,
or states that their order is free. "Sees the command" means that the lookup finds the table as
it is after the command's row or log write that concerns the lookup's key.

Every lookup finds the table as it stood at one instant between the edge that took the request
and its answer. It does not see part of a command's write, and a key that a relocation moves is
found in its bucket or in the move log at all times.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two lookups of one key on one port
     - Responses in order. The later one never sees an older table than the earlier one.
   * - Lookups of one bank from both ports in one cycle
     - One is issued. The other port issues its oldest pending lookup of another bank instead,
       if it has one, and otherwise waits a cycle. Priority alternates every cycle. When both
       ports take a lookup of one bank at the same edge, with no other lookup pending and no
       update holding the bank, port 0's is issued first if that edge is an even number of edges
       after F1 of the core reset (F2 if the reset lasted to F5, see `Resets`_), and port 1's if
       odd. Each port keeps its own order. The order between the ports is free.
   * - Lookups of one key on both ports
     - Free order between the ports. Each response is a consistent answer.
   * - Lookup and update of the same key, the lookup taken after the command's status left
       ``upd_sts``
     - The lookup sees the command.
   * - Lookup and update of the same key, the lookup's response taken before the command was
       taken
     - The lookup does not see the command.
   * - Lookup and update of the same key, any other overlap
     - Free. The lookup sees the key either before or after the command's change of that key,
       not a mixture, and not two hits.
   * - Response with the old mapping after a delete's status
     - Allowed for lookups taken before the delete's status left ``upd_sts``. Their responses can
       leave later, for instance behind a stalled ``lkP_rsp_ready``. Before giving the old frame to
       another owner, the user must take the responses of all lookups taken on both ports
       before that status left. Lookups taken after it do not return the old mapping. The same
       holds for an insert that replaces a payload.
   * - Lookup of a key that another command relocates
     - Hit with the unchanged payload throughout the relocation, from the bucket or the log.
   * - Lookups and updates of different keys in one bucket
     - Independent, except that a relocation can move a resident key as above.
   * - Two updates of one key
     - Executed in the order taken, so the second sees the first (insert then insert gives
       INSERTED then UPDATED, delete then delete gives DELETED then NOT_FOUND).
   * - Updates of different keys in one bank
     - Executed one at a time in the order taken.
   * - Updates in different banks
     - Executed in parallel. Statuses leave in the order taken, but lookups can see a later
       command before an earlier one. Only the status order is guaranteed.
   * - Update and table clear
     - Every command taken before the clear stops the port completes first, and the clear then
       removes its effect. Its status still leaves. A command waiting at the port is taken after
       the clear and acts on the empty table.
   * - Lookup and table clear
     - Every lookup taken before the clear stops the port is answered from the table before the
       clear. A waiting request is taken after the clear.
   * - Matrix write and traffic
     - Cannot meet. A ``HASH_*`` write is refused unless the block is idle, and no port is ready
       while it is idle.
   * - ``CTRL.enable`` = 0 and traffic
     - Work already taken completes. No port takes work after the write's ``reg_ack``.
   * - ``CTRL.clear`` during a clear
     - Ignored.
   * - Release and delete or insert of the same key
     - The release frees the entry only if it is unchanged since the snapshot and no command
       for that key is being decided. If the delete or insert came first, the release is
       refused and the command's result stands. If the release came first, a later delete
       gives NOT_FOUND and a later insert stores the key again.
   * - Release and relocation of other keys
     - Independent. A relocation uses only free log entries, and only homeless entries can be
       released.
   * - ``HL_SELECT`` and a command changing the entry
     - The snapshot is the entry at one instant. A change after it makes the next release
       refused.
   * - ``ERR_INJ`` write and row writes
     - The first engine row write of the selected table after the ``ERR_INJ`` write has been
       performed takes the injection.
   * - Register accesses with each other
     - Cannot overlap. The port performs one access at a time.
   * - Register access and a core reset
     - See `Resets`_. The access is performed whole, before or after the reset, or both.
   * - Register access and a management reset
     - See `Resets`_. The access is performed whole or not at all, without a ``reg_ack``.

Resets
------

Each reset pin is synchronized in its own domain by two flops with asynchronous assertion,
followed by two plain flops whose output is the synchronous reset of all other flops of the
domain and opens all its clock gates. Assertion and release therefore both act at clock edges. Let
edge 1 be the first rising edge of the domain's clock after the pin falls, and edge F1 the first
after it rises. The domain's flops take their reset values at edge 3 and at each edge up to and
including F4 (F5 if the pin rose within the setup window of an edge). The bank partitions
register the core reset like their other inputs, so their flops follow one edge later. The
clocks must run during a reset, because the flops have no asynchronous reset.

No port takes a transfer while the logic behind it is in reset. The table gives the edges. A
register access ends with ``reg_ack`` only after the core has performed it, and a core reset does not
lose an access.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``rst_n`` (core)
     - ``mgmt_rst_n`` (management)
   * - Minimum low time
     - 8 ``clk`` cycles. No minimum in ``mgmt_clk`` cycles.
     - 4 ``mgmt_clk`` cycles. No minimum in ``clk`` cycles.
   * - Domain in reset
     - Edges 3 to F4 of ``clk``.
     - Edges 3 to F4 of ``mgmt_clk``.
   * - Ports closed
     - ``lk0_req_ready``, ``lk1_req_ready`` and ``upd_cmd_ready`` are low at each edge from edge 3
       until the post-reset clear finishes. ``lkP_rsp_valid`` and ``upd_sts_valid`` are low from
       edge 4 until work taken after the reset is answered.
     - The register port takes no request at edges 3 to F4. ``reg_ack`` is low from edge 4 until
       an access started after the reset completes.

The core reset needs four edges to reach all flops of both levels (two plain flops, the top's
flops, the banks' registered copy), and the management reset three. The minimum lengths add a
margin over that.

``rst_n`` alone:

* Every pipeline, reorder buffer, queue, engine, move log, snapshot and counter of the core is
  emptied, and ``CTRL``, ``STATUS``, ``ERR_INJ``, the matrices and their bank copies return to their
  reset values. Lookups and commands taken up to edge 3 whose response or status has not left
  by then are lost without one.
* The table clear starts when the reset ends, and the lookup and update ports are not ready until
  it has finished.
* The core side drops its acknowledge and takes no register request for 32 ``clk`` cycles after
  the reset ends. An access whose acknowledge the management side saw before it dropped
  therefore finishes there first and is not performed again, and the response registers do not
  change while the management side may be taking them. An access whose ``reg_ack`` had not come
  when the reset began gets one ``reg_ack``, and is performed before the reset, after it, or
  both, each time whole with the same address and data. After such an access a register holds
  either its reset value or the written value, and a read returns a value from before or after
  the reset.
* The management side, the register port and the pass-through are not affected.

``mgmt_rst_n`` alone:

* The management side drops ``reg_ack`` and its request level. An access whose request had
  already reached the core synchronizer may still be performed whole by the core. One that had
  not is not performed. The interrupted access gets no ``reg_ack``.
* While ``mgmt_rst_n`` is low the request level toward the core is held low, whatever state the
  management side's flops hold before their reset takes effect. A core that leaves its reset
  first therefore never performs an access from the management side's power-up state.
* The core side returns to idle through the normal handshake. After the reset the management side
  takes a new request once the synchronized acknowledge is low. A ``reg_req`` held high through
  the reset is then taken as a new access.
* Registers, the table and the lookup, update and pass-through ports are not affected.

Both resets together do both of the above. The order in which they are released is free. A
register access made after the management reset has ended waits, if the core is still in reset,
and is performed once the core takes requests again. Registers can be read and written while the
post-reset clear runs.

Pass-through
------------

The value of ``pt_out_data`` sampled at an edge equals the value of ``pt_in_data`` sampled two
edges earlier. The two flop stages have no reset and no clock gate, so this holds during either
reset as well, from the third edge after ``clk`` starts. In shift mode the stages are part of the
scan chains.

Sustained workload
------------------

Throughput is stated for the following workload. It starts after both resets and the post-reset
clear, with the reset matrices and ``CTRL.enable`` = 1.

#. Fill. 4,096 distinct keys, drawn uniformly from all 2^48 keys, are inserted through the update
   port with random payloads, which fills the table to 50%. The fill ends when all statuses have
   been taken.
#. Window. The measured window is the next 20,000 cycles. Throughout it both
   ``lk0_req_valid`` and ``lk1_req_valid`` are high. Each request's key is, with probability 3/4,
   a present key chosen uniformly, and otherwise a random absent key. ``lk0_rsp_ready``,
   ``lk1_rsp_ready`` and ``upd_sts_ready`` are high throughout.
#. Updates. One command is offered every 64 cycles of the window, held until it is taken. The
   commands alternate between an insert of a new random key and a delete of a present key
   chosen uniformly, so the table holds 4,096 keys, give or take one.
#. Figure. ``lookups_per_cycle`` is the number of requests taken on both lookup ports during the
   window, divided by 20,000. It must be at least 1.8, at each ``ROB_DEPTH`` from 14 to 24.
