// Hand-worked cases for the table reference model

module ipt_reference_test;

  import ipt_pkg::*;
  import ipt_reference::*;

  localparam logic [KEY_W-1:0] BANK5_KEY = 48'h0100_0000_0000;
  localparam logic [31:0] ARM = 32'h8000_0000;
  localparam logic [31:0] BIT_B_ENABLE = 32'h0000_8000;
  localparam logic [31:0] SLOT1 = 32'h0001_0000;
  localparam logic [31:0] TABLE1 = 32'h0002_0000;

  ipt_model model;
  int checks;
  int failures;
  int updates;
  int failed_updates;
  int port0_lookups;

  // verilator lint_off WIDTHEXPAND
  function automatic void check(string name, logic [127:0] actual, logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %s: %0h, expected %0h", name, actual, expected);
    end
  endfunction

  longint unsigned random_state = 64'h0123_4567_89ab_cdef;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic logic [PAYLOAD_W-1:0] payload_of(int id);
    return PAYLOAD_W'(38'h25_0000_0000 + 38'(id * 38'h1_0203));
  endfunction

  // bucket matrix of the directed cases: T0 = key[7:0], T1 = key[15:8], bank 5 for key[40]
  function automatic logic [KEY_W-1:0] byte_key(int id, int bucket0, int bucket1);
    return BANK5_KEY | (48'(id) << 16) | (48'(bucket1) << 8) | 48'(bucket0);
  endfunction

  function automatic logic [KEY_W-1:0] plain_key(int id);
    return 48'(id) << 12;
  endfunction

  function automatic void expect_update(string name, logic [1:0] opcode, logic [KEY_W-1:0] key,
                                        logic [PAYLOAD_W-1:0] payload, logic [STS_W-1:0] expected);
    logic [STS_W-1:0] status;
    status = model.update(opcode, key, payload);
    updates++;
    if (status[3:0] inside {RES_FAIL_MOVES, RES_FAIL_LOG_FULL, RES_FAIL_NO_VICTIM}) begin
      failed_updates++;
    end
    check(name, status, expected);
  endfunction

  function automatic void expect_lookup(string name, logic [KEY_W-1:0] key, logic [1:0] status,
                                        logic [PAYLOAD_W-1:0] payload);
    logic [RSP_W-1:0] expected;
    logic [TAG_W-1:0] tag;
    tag = key[TAG_W-1:0] ^ 16'h5a5a;
    expected = {tag, status, payload};
    port0_lookups++;
    check(name, model.lookup(0, {tag, key}), expected);
  endfunction

  function automatic void expect_register(string name, logic [15:0] address, logic [32:0] expected);
    register_read_t read;
    read = model.reg_read(address);
    check(name, {read.error, read.data}, expected);
  endfunction

  function automatic void write_register(logic [15:0] address, logic [31:0] data);
    check($sformatf("write %h accepted", address), model.reg_write(address, data), 0);
  endfunction

  function automatic void load_matrix(logic [KEY_W-1:0] rows [HASH_ROWS]);
    write_register(REG_CTRL, 0);
    for (int r = 0; r < HASH_ROWS; r++) begin
      write_register(REG_HASH_BASE + 16'(8 * r), rows[r][31:0]);
      write_register(REG_HASH_BASE + 16'(8 * r + 4), 32'(rows[r][KEY_W-1:32]));
    end
    write_register(REG_CTRL, 32'h2);
    write_register(REG_CTRL, 32'h1);
  endfunction

  function automatic logic [15:0] bank_register(int bank, logic [7:0] offset);
    return REG_BANK_BASE + 16'(bank * 256) + 16'(offset);
  endfunction

  initial begin
    logic [SLOT_DATA_W-1:0] data;
    logic [SLOT_W-1:0] code;
    ecc_result_t decoded;
    hash_t hashed;
    logic [KEY_W-1:0] rows [HASH_ROWS];
    logic [KEY_W-1:0] key [32];
    logic [SLOT_DATA_W-1:0] raw;
    logic [PAYLOAD_W-1:0] payload;
    logic [KEY_W-1:0] new_key;
    logic [PAYLOAD_W-1:0] new_payload;
    logic [STS_W-1:0] status;
    logic [KEY_W-1:0] stored_keys [$];
    logic [PAYLOAD_W-1:0] stored_payloads [$];
    int results [16];
    int relocated;
    int mismatches;
    int occupied;
    register_read_t read;
    model = new(16);

    // Hsiao columns and a known word
    check("column 0", hsiao_column(0), 8'h07);
    check("column 1", hsiao_column(1), 8'h0b);
    check("column 55", hsiao_column(55), 8'he0);
    check("column 56", hsiao_column(56), 8'h1f);
    check("column 87", hsiao_column(87), 8'hb5);
    check("empty slot code", ecc_encode('0), 96'h0);
    data = '0;
    data[0] = 1'b1;
    data[1] = 1'b1;
    data[56] = 1'b1;
    code = ecc_encode(data);
    check("known word", code, {8'h13, data});
    data = '0;
    data[87] = 1'b1;
    check("bit 87 word", ecc_encode(data), {8'hb5, data});

    // single-bit errors
    data = '0;
    data[0] = 1'b1;
    data[1] = 1'b1;
    data[56] = 1'b1;
    decoded = ecc_decode(code ^ (96'h1 << 1));
    check("data bit error outcome", decoded.outcome, ECC_CORRECTED);
    check("data bit error data", decoded.data, data);
    decoded = ecc_decode(code ^ (96'h1 << 91));
    check("check bit error outcome", decoded.outcome, ECC_CORRECTED);
    check("check bit error data", decoded.data, data);
    decoded = ecc_decode(code);
    check("clean outcome", decoded.outcome, ECC_CLEAN);

    // double-bit errors and the uncorrectable write-back mark
    decoded = ecc_decode(code ^ 96'h3);
    check("double data error", decoded.outcome, ECC_UNCORRECTABLE);
    decoded = ecc_decode(code ^ (96'h1 << 5) ^ (96'h1 << 90));
    check("data and check error", decoded.outcome, ECC_UNCORRECTABLE);
    decoded = ecc_decode({8'h13 ^ 8'h03, data});
    check("write-back mark", decoded.outcome, ECC_UNCORRECTABLE);

    // hash of key bit 0 with the reset matrix
    hashed = model.hash(48'h1);
    check("hash of bit 0", hashed, {3'd3, 8'h2e, 8'hc2});
    hashed = model.hash(48'h0);
    check("hash of zero", hashed, 19'h0);

    // registers after reset
    expect_register("ID", REG_ID, {1'b0, ID_VALUE});
    expect_register("CONFIG", REG_CONFIG, {1'b0, 32'h0000_0810});
    expect_register("STATUS after reset", REG_STATUS, {1'b0, 32'h0000_0001});
    expect_register("HASH_LO[0]", REG_HASH_BASE, {1'b0, 32'h1d50_750f});
    expect_register("HASH_HI[0]", REG_HASH_BASE + 16'h4, {1'b0, 32'h0000_f5d1});
    expect_register("bank 2 MAT_LO[0]", bank_register(2, BANK_MAT_BASE), {1'b0, 32'h7e63_5bf8});
    expect_register("unmapped top", 16'h0020, {1'b1, 32'h0});
    expect_register("unmapped past rows", 16'h0198, {1'b1, 32'h0});
    expect_register("unmapped bank offset", bank_register(3, 8'h18), {1'b1, 32'h0});
    expect_register("unmapped above banks", 16'h1800, {1'b1, 32'h0});
    expect_register("write-only reads 0", bank_register(3, BANK_HL_SELECT), {1'b0, 32'h0});
    check("unmapped write", model.reg_write(16'h2000, 32'h1), 1);

    // matrix change rules
    write_register(REG_HASH_BASE, 32'h1234);
    expect_register("matrix refused", REG_STATUS, {1'b0, 32'h0000_0201});
    expect_register("row kept", REG_HASH_BASE, {1'b0, 32'h1d50_750f});
    write_register(REG_STATUS, 32'h200);
    write_register(REG_CTRL, 32'h0);
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = '0;
    end
    rows[0] = BANK5_KEY;
    rows[2] = BANK5_KEY;
    for (int i = 0; i < BUCKET_W; i++) begin
      rows[BANK_W + i] = 48'h1 << i;
      rows[BANK_W + BUCKET_W + i] = 48'h1 << (8 + i);
    end
    write_register(REG_HASH_BASE + 16'(8 * 4), rows[4][31:0]);
    expect_register("clear needed", REG_STATUS, {1'b0, 32'h0000_000c});
    expect_register("row broadcast", bank_register(6, BANK_MAT_BASE + 8'h8), {1'b0, 32'h0000_0002});
    write_register(REG_CTRL, 32'h1);
    expect_register("enable refused", REG_STATUS, {1'b0, 32'h0000_010c});
    load_matrix(rows);
    expect_register("enabled after clear", REG_STATUS, {1'b0, 32'h0000_0101});
    write_register(REG_STATUS, 32'h100);
    check("key bank and buckets", model.hash(byte_key(9, 1, 5)), {3'd5, 8'd1, 8'd5});

    // insert needing two moves
    key[1] = byte_key(1, 1, 2);
    key[2] = byte_key(2, 1, 3);
    key[3] = byte_key(3, 1, 5);
    key[4] = byte_key(4, 1, 5);
    key[5] = byte_key(5, 7, 9);
    key[6] = byte_key(6, 7, 9);
    key[7] = byte_key(7, 7, 2);
    key[8] = byte_key(8, 7, 2);
    key[9] = byte_key(9, 1, 5);
    for (int i = 1; i <= 8; i++) begin
      expect_update($sformatf("fill key %0d", i), OP_INSERT, key[i], payload_of(i), 16'h1400);
    end
    check("fill key 3 in T1", model.slot_code(5, 1, 5, 0), ecc_encode(slot_data(key[3], payload_of(3))));
    expect_update("delete key 5", OP_DELETE, key[5], '0, 16'h1402);
    expect_update("two moves", OP_INSERT, key[9], payload_of(9), 16'h1420);
    check("two moves row reads", model.last_row_reads, 3);
    check("two moves row writes", model.last_row_writes, 3);
    check("new key in T0 bucket 1", model.slot_code(5, 0, 1, 0), ecc_encode(slot_data(key[9], payload_of(9))));
    check("first victim in T1 bucket 2", model.slot_code(5, 1, 2, 0), ecc_encode(slot_data(key[1], payload_of(1))));
    check("second victim in T0 bucket 7", model.slot_code(5, 0, 7, 0), ecc_encode(slot_data(key[7], payload_of(7))));
    for (int i = 1; i <= 9; i++) begin
      if (i == 5) begin
        expect_lookup("deleted key misses", key[i], LK_MISS, '0);
      end else begin
        expect_lookup($sformatf("key %0d after moves", i), key[i], LK_HIT, payload_of(i));
      end
    end
    expect_update("update in place", OP_INSERT, key[7], payload_of(77), 16'h1401);
    expect_lookup("updated payload", key[7], LK_HIT, payload_of(77));
    expect_update("delete absent", OP_DELETE, key[5], '0, 16'h1403);
    expect_update("bad opcode", 2'b11, key[7], '0, 16'h1407);

    // two flagged slots at the second step: moves = 1, victim homeless
    key[20] = byte_key(20, 4, 9);
    key[21] = byte_key(21, 4, 9);
    key[22] = byte_key(22, 4, 9);
    key[23] = byte_key(23, 4, 9);
    key[24] = byte_key(24, 4, 9);
    expect_update("fill T0 bucket 4 slot 0", OP_INSERT, key[20], payload_of(20), 16'h1400);
    expect_update("fill T0 bucket 4 slot 1", OP_INSERT, key[21], payload_of(21), 16'h1400);
    write_register(bank_register(5, BANK_ERR_INJ), ARM | TABLE1 | BIT_B_ENABLE | 32'h0503);
    expect_update("insert with injection", OP_INSERT, key[22], payload_of(22), 16'h1400);
    expect_register("arm cleared", bank_register(5, BANK_ERR_INJ), {1'b0, 32'h0002_8503});
    raw = slot_data(key[22], payload_of(22)) ^ 88'h28;
    check("injected code", model.slot_code(5, 1, 9, 0), {ecc_check(slot_data(key[22], payload_of(22))), raw});
    write_register(bank_register(5, BANK_ERR_INJ), ARM | TABLE1 | SLOT1 | BIT_B_ENABLE | 32'h0503);
    expect_update("insert beside flagged slot", OP_INSERT, key[23], payload_of(23), 16'h3400);
    check("flagged slot written back", model.slot_code(5, 1, 9, 0), {ecc_check(raw) ^ 8'h03, raw});
    expect_update("no victim at step 1", OP_INSERT, key[24], payload_of(24), 16'h3416);
    check("no victim row writes", model.last_row_writes, 1);
    expect_register("homeless after no victim", bank_register(5, BANK_STATUS), {1'b0, 32'h0000_0101});
    expect_lookup("homeless victim hits", key[20], LK_HIT, payload_of(20));
    expect_lookup("new key hits", key[24], LK_HIT, payload_of(24));
    expect_lookup("flagged key is uncorrectable", key[22], LK_UNCORRECTABLE, '0);
    expect_register("uncorrectable count", bank_register(5, BANK_UNCORR_COUNT), {1'b0, 32'd11});
    expect_update("delete homeless victim", OP_DELETE, key[20], '0, 16'h3402);
    expect_register("log empty", bank_register(5, BANK_STATUS), {1'b0, 32'h0});

    // injection aimed at a slot kept uncorrectable: dropped, and ERR_INJ disarmed
    key[25] = byte_key(25, 11, 12);
    write_register(bank_register(5, BANK_ERR_INJ), ARM | BIT_B_ENABLE | 32'h5958);
    expect_update("insert flagged by check bits 0 and 1", OP_INSERT, key[25], payload_of(25), 16'h1400);
    expect_update("same key beside its flagged slot", OP_INSERT, key[25], payload_of(26), 16'h3400);
    write_register(bank_register(5, BANK_ERR_INJ), ARM | 32'h0058);
    expect_update("update with the flagged slot selected", OP_INSERT, key[25], payload_of(27), 16'h3401);
    expect_register("disarmed without injection", bank_register(5, BANK_ERR_INJ), {1'b0, 32'h0000_0058});
    raw = slot_data(key[25], payload_of(25));
    check("flagged slot keeps syndrome 03", model.slot_code(5, 0, 11, 0), {ecc_check(raw) ^ 8'h03, raw});
    expect_lookup("one hit beside the flagged slot", key[25], LK_HIT, payload_of(27));
    expect_update("delete beside the flagged slot", OP_DELETE, key[25], '0, 16'h3402);
    expect_lookup("only the flagged slot left", key[25], LK_UNCORRECTABLE, '0);

    // One key in two slots, which only a further real error can bring about.
    // The first place in the order T0 slot 0, T0 slot 1, T1 slot 0, T1 slot 1
    // answers a lookup whole, takes an insert, and alone goes with a delete.
    key[26] = byte_key(26, 13, 14);
    model.set_slot_code(5, 0, 13, 1, ecc_encode(slot_data(key[26], payload_of(26))));
    model.set_slot_code(5, 1, 14, 0, ecc_encode(slot_data(key[26], payload_of(126))));
    expect_lookup("first of two copies", key[26], LK_HIT, payload_of(26));
    expect_update("update of the first copy", OP_INSERT, key[26], payload_of(27), 16'h1401);
    check("second copy unchanged", model.slot_code(5, 1, 14, 0), ecc_encode(slot_data(key[26], payload_of(126))));
    expect_lookup("updated first copy", key[26], LK_HIT, payload_of(27));
    expect_update("delete of the first copy", OP_DELETE, key[26], '0, 16'h1402);
    expect_lookup("second copy after the delete", key[26], LK_HIT, payload_of(126));
    expect_update("delete of the second copy", OP_DELETE, key[26], '0, 16'h1402);
    expect_lookup("no copy left", key[26], LK_MISS, '0);

    // single-bit injection is corrected by lookups
    write_register(bank_register(5, BANK_ERR_INJ), ARM | 32'h000a);
    expect_update("rewrite T0 bucket 7", OP_INSERT, key[7], payload_of(7), 16'h1401);
    expect_lookup("corrected slot hits", key[7], LK_HIT, payload_of(7));
    expect_register("corrected count", bank_register(5, BANK_CORR_COUNT), {1'b0, 32'd1});

    // all keys in bucket 0 of bank 0: 32 moves, homeless entry, snapshot and release
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = '0;
    end
    load_matrix(rows);
    expect_register("bank 5 log cleared", bank_register(5, BANK_STATUS), {1'b0, 32'h0});
    expect_lookup("cleared key misses", key[9], LK_MISS, '0);
    for (int i = 1; i <= 4; i++) begin
      key[i] = plain_key(i);
      expect_update($sformatf("bucket 0 key %0d", i), OP_INSERT, key[i], payload_of(i), 16'h0000);
    end
    key[5] = plain_key(5);
    expect_update("32 moves", OP_INSERT, key[5], payload_of(5), 16'h0204);
    check("32 moves row writes", model.last_row_writes, 33);
    expect_register("one homeless entry", bank_register(0, BANK_STATUS), {1'b0, 32'h0000_0101});
    check("T0 slot 0 after 32 moves", model.slot_code(0, 0, 0, 0), ecc_encode(slot_data(key[3], payload_of(3))));
    check("T1 slot 1 after 32 moves", model.slot_code(0, 1, 0, 1), ecc_encode(slot_data(key[1], payload_of(1))));
    for (int i = 1; i <= 5; i++) begin
      expect_lookup($sformatf("bucket 0 key %0d", i), key[i], LK_HIT, payload_of(i));
    end
    write_register(bank_register(0, BANK_HL_SELECT), 32'h0);
    expect_register("snapshot valid", bank_register(0, BANK_HL_STATUS), {1'b0, 32'h1});
    expect_register("snapshot key low", bank_register(0, BANK_HL_DATA0), {1'b0, key[2][31:0]});
    payload = payload_of(2);
    expect_register("snapshot key high", bank_register(0, BANK_HL_DATA1), {1'b0, payload[15:0], key[2][47:32]});
    expect_register("snapshot payload", bank_register(0, BANK_HL_DATA2), {1'b0, 10'h0, payload[37:16]});
    expect_update("homeless payload replaced", OP_INSERT, key[2], payload_of(102), 16'h0001);
    check("log update row writes", model.last_row_writes, 0);
    write_register(bank_register(0, BANK_HL_RELEASE), 32'h0);
    expect_register("release refused", bank_register(0, BANK_HL_STATUS), {1'b0, 32'h20});
    expect_register("entry kept", bank_register(0, BANK_STATUS), {1'b0, 32'h0000_0101});
    expect_lookup("new payload in log", key[2], LK_HIT, payload_of(102));
    write_register(bank_register(0, BANK_HL_RELEASE), 32'h0);
    expect_register("release without snapshot", bank_register(0, BANK_HL_STATUS), {1'b0, 32'h20});
    write_register(bank_register(0, BANK_HL_SELECT), 32'h0);
    write_register(bank_register(0, BANK_HL_RELEASE), 32'h0);
    expect_register("release done", bank_register(0, BANK_HL_STATUS), {1'b0, 32'h10});
    expect_register("entry freed", bank_register(0, BANK_STATUS), {1'b0, 32'h0});
    expect_lookup("released key misses", key[2], LK_MISS, '0);

    // each further insert leaves the previous key homeless until the log is full
    for (int i = 6; i <= 13; i++) begin
      key[i] = plain_key(i);
      expect_update($sformatf("homeless %0d", i - 6), OP_INSERT, key[i], payload_of(i), 16'h0204);
    end
    expect_register("log full", bank_register(0, BANK_STATUS), {1'b0, 32'h0000_ffff});
    key[14] = plain_key(14);
    expect_update("log full insert", OP_INSERT, key[14], payload_of(14), 16'h0005);
    expect_lookup("refused key misses", key[14], LK_MISS, '0);

    // release refused after the entry changed hands
    write_register(bank_register(0, BANK_HL_SELECT), 32'h1);
    expect_register("snapshot of entry 1", bank_register(0, BANK_HL_DATA0), {1'b0, key[6][31:0]});
    expect_update("delete homeless key", OP_DELETE, key[6], '0, 16'h0002);
    expect_update("entry 1 reused", OP_INSERT, key[14], payload_of(14), 16'h0204);
    write_register(bank_register(0, BANK_HL_RELEASE), 32'h0);
    expect_register("release refused after reuse", bank_register(0, BANK_HL_STATUS), {1'b0, 32'h22});
    expect_lookup("new homeless key hits", key[13], LK_HIT, payload_of(13));
    expect_lookup("deleted homeless key misses", key[6], LK_MISS, '0);

    // counters and reset
    expect_register("UPD_COUNT", REG_UPD_COUNT, {1'b0, 32'(updates)});
    expect_register("UPD_FAIL_COUNT", REG_UPD_FAIL_COUNT, {1'b0, 32'(failed_updates)});
    expect_register("LK0_COUNT", REG_LK0_COUNT, {1'b0, 32'(port0_lookups)});
    expect_register("LK1_COUNT", REG_LK1_COUNT, {1'b0, 32'h0});
    model.reset();
    expect_register("STATUS after second reset", REG_STATUS, {1'b0, 32'h0000_0001});
    expect_register("row 4 after reset", REG_HASH_BASE + 16'h20, {1'b0, 32'h842a_c221});
    expect_register("log empty after reset", bank_register(0, BANK_STATUS), {1'b0, 32'h0});

    // random fill to 85 percent: every stored key is found, and only once
    for (int i = 0; i < 7000; i++) begin
      new_key = KEY_W'(next_random());
      new_payload = PAYLOAD_W'(next_random());
      status = model.update(OP_INSERT, new_key, new_payload);
      results[status[3:0]]++;
      relocated += int'(status[STS_MOVES_LSB +: MOVES_W] != 0);
      if (status[3:0] inside {RES_INSERTED, RES_FAIL_MOVES, RES_FAIL_NO_VICTIM}) begin
        stored_keys.push_back(new_key);
        stored_payloads.push_back(new_payload);
      end
    end
    $display("random fill: %0d inserted (%0d relocated), %0d failed after 32 moves, %0d log full, %0d no victim",
             results[RES_INSERTED], relocated, results[RES_FAIL_MOVES], results[RES_FAIL_LOG_FULL],
             results[RES_FAIL_NO_VICTIM]);
    check("random fill reached the move limit", results[RES_FAIL_MOVES] > 0, 1);
    check("random fill filled a log", results[RES_FAIL_LOG_FULL] > 0, 1);
    mismatches = 0;
    foreach (stored_keys[i]) begin
      if (model.peek({16'h0, stored_keys[i]}) !== {16'h0, LK_HIT, stored_payloads[i]}) begin
        mismatches++;
      end
    end
    check("random fill keys found", mismatches, 0);
    occupied = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < 2; t++) begin
        for (int bucket = 0; bucket < BUCKETS; bucket++) begin
          for (int slot = 0; slot < 2; slot++) begin
            decoded = ecc_decode(model.slot_code(b, t, bucket, slot));
            occupied += int'(decoded.data[SLOT_VALID]);
          end
        end
      end
      read = model.reg_read(bank_register(b, BANK_STATUS));
      occupied += $countones(read.data[7:0]);
    end
    check("random fill entries counted once", occupied, stored_keys.size());
    mismatches = 0;
    foreach (stored_keys[i]) begin
      if (i % 2 == 0) begin
        status = model.update(OP_DELETE, stored_keys[i], '0);
        mismatches += int'(status[3:0] != RES_DELETED);
      end
    end
    check("random deletes found", mismatches, 0);
    mismatches = 0;
    foreach (stored_keys[i]) begin
      if (model.peek({16'h0, stored_keys[i]}) !== (i % 2 == 0 ? {16'h0, LK_MISS, 38'h0} : {16'h0, LK_HIT, stored_payloads[i]})) begin
        mismatches++;
      end
    end
    check("random deletes leave the rest", mismatches, 0);

    if (failures == 0) begin
      $display("PASS ipt_reference_test: %0d checks", checks);
    end else begin
      $display("FAIL ipt_reference_test: %0d of %0d checks failed", failures, checks);
      $fatal(1, "reference model self-test failed");
    end
    $finish;
  end

endmodule
