// Test sequences of bled_ipt_tb, included inside the module

  // ---------------------------------------------------------------------------
  // Shared steps

  task automatic wait_updates(int limit = 20000);
    int waited;
    waited = 0;
    while (update_queue.size() > 0 || upd_cmd_valid || update_expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("update statuses outstanding after %0d cycles", limit));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_taken();
    while (update_queue.size() > 0 || upd_cmd_valid) begin
      @(posedge clk);
    end
  endtask

  // One command; the model must give the planned result (moves < 0: any),
  // or the construction itself is wrong.
  task automatic command_expect(logic [1:0] opcode, key_t key, payload_t payload, logic [3:0] result, int moves,
                                string what);
    logic [STS_W-1:0] status;
    push_update(opcode, key, payload);
    wait_taken();
    status = last_expected_status();
    check(status[3:0] == result && (moves < 0 || int'(status[STS_MOVES_LSB +: MOVES_W]) == moves),
          $sformatf("construction %s: model gives %s, planned %s moves %0d", what, status_text(status),
                    result_name(result), moves));
    drain(40000, what);
  endtask

  task automatic insert_expect(key_t key, payload_t payload, logic [3:0] result, int moves, string what);
    command_expect(OP_INSERT, key, payload, result, moves, what);
  endtask

  task automatic fill_random(int count, int skip_bank = -1);
    key_t key;
    for (int i = 0; i < count; i++) begin
      key = fresh_key();
      if (skip_bank >= 0 && bank_of(key) == skip_bank) begin
        continue;
      end
      push_update(OP_INSERT, key, random_payload());
    end
    drain(400000, "fill");
  endtask

  // Error injection on the next row write of one table of one bank
  task automatic inject(int bank, int table_index, int slot, int bit_a, int bit_b, bit use_b);
    logic [31:0] value;
    value = 32'h8000_0000 | (32'(table_index) << 17) | (32'(slot) << 16) | (32'(use_b) << 15) |
            (32'(bit_b) << 8) | 32'(bit_a);
    write_reg(bank_address(bank, BANK_ERR_INJ), value);
    check_reg(bank_address(bank, BANK_ERR_INJ), '1, "armed ERR_INJ");
  endtask

  // Five keys sharing both buckets of a bank: the first four fill the two
  // buckets, and every later one cycles between them for 32 moves.
  task automatic start_cycle(int bank, output int bucket0, output int bucket1, ref key_t keys [$]);
    key_t key;
    bucket0 = empty_bucket(bank, 0);
    bucket1 = empty_bucket(bank, 1);
    for (int i = 0; i < 4; i++) begin
      key = key_at(bank, bucket0, bucket1);
      insert_expect(key, random_payload(), RES_INSERTED, 0, "cycle fill");
      keys.push_back(key);
    end
  endtask

  // Chain of moves: E goes to T0[B0] and pushes V0 to T1[B1], which pushes
  // V1 to T0[B2], and so on until the last victim reaches the empty bucket
  // B[moves]. Move k takes slot k[1] of its bucket, as the engine does. The
  // set-up fills the buckets from the end of the chain, because a key goes to
  // table 1 only while its table 0 bucket is full. An even chain ends in table
  // 0, so two spare keys hold that bucket full while the last victim goes in,
  // and are deleted again. The set-up inserts all keys but E, and appends them
  // to the list, E last.
  task automatic chain_setup(int bank, int moves, ref key_t keys [$]);
    int buckets [];
    int insert_bucket1;
    int spares;
    key_t chain [$];
    buckets = new[moves + 1];
    for (int k = 0; k <= moves; k += 2) begin
      buckets[k] = empty_bucket(bank, 0);
    end
    insert_bucket1 = empty_bucket(bank, 1);
    for (int k = 1; k <= moves; k += 2) begin
      buckets[k] = empty_bucket(bank, 1);
    end

    // spares that fill the last bucket of an even chain
    spares = moves % 2 == 0 ? 2 : 0;
    repeat (spares) begin
      chain.push_back(key_at(bank, buckets[moves], random_below(BUCKETS)));
    end

    // victim k and the key beside it, from the last bucket back to the first
    for (int k = moves - 1; k >= 0; k--) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (k % 2 == 1) begin
          chain.push_back(key_at(bank, buckets[k + 1], buckets[k]));
        end else if (slot == (k / 2) % 2) begin
          chain.push_back(key_at(bank, buckets[k], buckets[k + 1]));
        end else begin
          chain.push_back(key_at(bank, buckets[k], random_below(BUCKETS)));
        end
      end
    end

    // T1 bucket of E
    chain.push_back(key_at(bank, buckets[0], insert_bucket1));
    chain.push_back(key_at(bank, buckets[0], insert_bucket1));

    foreach (chain[i]) begin
      insert_expect(chain[i], random_payload(), RES_INSERTED, 0, "chain set-up");
    end
    for (int i = 0; i < spares; i++) begin
      command_expect(OP_DELETE, chain[i], '0, RES_DELETED, 0, "chain set-up spare");
    end
    foreach (chain[i]) begin
      if (i >= spares) begin
        keys.push_back(chain[i]);
      end
    end
    keys.push_back(key_at(bank, buckets[0], insert_bucket1));
  endtask

  task automatic build_chain(int bank, ref key_t keys [$]);
    key_t chain [$];
    key_t key;
    chain_setup(bank, 3, chain);
    key = chain.pop_back();
    lookup_list(chain, 4);
    insert_expect(key, random_payload(), RES_INSERTED, 3, "chain of three moves");
    foreach (chain[i]) begin
      keys.push_back(chain[i]);
    end
    keys.push_back(key);
  endtask

  // Start a 32-move insert in a bank whose bucket pair already cycles and
  // read BANK_STATUS while it runs: the engine is busy, and the victim in
  // transit holds a log entry without being homeless.
  task automatic busy_read(int bank, int bucket0, int bucket1, ref key_t keys [$]);
    logic [31:0] data;
    int homeless_before;
    homeless_before = homeless_total(bank);
    keys.push_back(key_at(bank, bucket0, bucket1));
    push_update(OP_INSERT, keys[$], random_payload());
    push_update(OP_INSERT, key_at(bank, bucket0, bucket1), random_payload());
    wait_taken();
    read_reg(bank_address(bank, BANK_STATUS), data);
    check(status_count < command_count, "construction: the long inserts ended homeless_before BANK_STATUS was read");
    check(data[16] && !data[17] && data[31:18] == '0 && $countones(data[7:0]) == homeless_before &&
          $countones(data[15:8]) >= homeless_before && $countones(data[15:8]) <= homeless_before + 1 && data[7:0] == (data[7:0] & data[15:8]),
          $sformatf("bank %0d BANK_STATUS %h with an insert running and %0d homeless entries before it", bank, data,
                    homeless_before));
    keys.push_back(update_expected[update_expected.size() - 1].command[KEY_W-1:0]);
    drain(20000, "long inserts");
  endtask

  function automatic key_t find_homeless(key_t keys [$]);
    foreach (keys[i]) begin
      if (homeless(keys[i])) begin
        return keys[i];
      end
    end
    fail("construction: no homeless key among the cycle keys");
    return '0;
  endfunction

  // background traffic of register reads whose values stay fixed
  bit register_traffic = 0;

  task automatic register_reader();
    logic [31:0] data;
    bit error;
    bit aborted;
    logic [15:0] address;
    register_read_t expected;
    while (register_traffic) begin
      case (random_below(4))
        0: address = REG_ID;
        1: address = REG_CONFIG;
        2: address = hash_address(random_below(HASH_ROWS), random_below(2) == 1);
        default: address = 16'h0040 + 16'(4 * random_below(16));
      endcase
      u_reg.access(0, address, '0, data, error, aborted);
      if (!aborted) begin
        expected = model.reg_read(address);
        check(data == expected.data && error == expected.error,
              $sformatf("background read of 0x%04h gave %h err %0d, expected %h err %0d", address, data, error,
                        expected.data, expected.error));
      end
      mgmt_cycles(random_below(3));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    longint start_accepted;
    longint window_accepted;
    real start_ns;
    real rate;
    int offered_updates;
    key_t key;

    watchdog_cycles = 200000;
    power_up();
    fill_random(4096);
    $display("filled: %0d keys present", present_keys.size());
    check(present_keys.size() == 4096, $sformatf("fill left %0d keys present, not 4096", present_keys.size()));

    @(posedge clk);
    lookup_mode = '{1, 1};
    @(negedge clk);
    start_accepted = accepted_lookups[0] + accepted_lookups[1];
    start_ns = $realtime;

    // one update every 64 cycles, insert and delete in turn
    offered_updates = 0;
    for (int c = 0; c < 20000; c++) begin
      if (c % 64 == 0) begin
        if (offered_updates % 2 == 0) begin
          push_update(OP_INSERT, fresh_key(), random_payload());
        end else begin
          key = present_keys[random_below(present_keys.size())];
          push_update(OP_DELETE, key, '0);
        end
        offered_updates++;
      end
      @(negedge clk);
    end
    window_accepted = accepted_lookups[0] + accepted_lookups[1] - start_accepted;
    lookup_mode = '{0, 0};

    rate = real'(window_accepted) / 20000.0;
    $display("FIGURE lookups_per_cycle %0.4f", rate);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain(20000, "workload end");
    $display("workload: %0d lookups in 20000 cycles, %0d updates, %0d keys present", window_accepted,
             offered_updates, present_keys.size());
    check(rate >= 1.8, $sformatf("lookups_per_cycle %0.4f is below 1.8", rate));
    check(present_keys.size() >= 4095 && present_keys.size() <= 4097, "occupancy left 4096 +/- 1");
    check_counters("after the workload");
  endtask

  // ---------------------------------------------------------------------------
  // Latency without bank contention

  // Issue of the traced lookups by the scheduler rule: per port the oldest
  // entry not yet issued whose bank is free, picked from pick_delay cycles
  // after acceptance, with priority between the ports alternating every
  // cycle. A response leaves answer_delay cycles after issue, in order.
  // Returns the number of responses whose first valid cycle differs.
  function automatic int scheduler_mismatches(int parity, int pick_delay, int answer_delay, output string first);
    longint issue [2][$];
    longint response;
    longint start;
    int left;
    int pick [2];
    int taken_bank;
    int mismatches;
    int port;
    int first_open [2];
    bit issued [2][$];

    start = traces[0].accepted.size() > 0 ? traces[0].accepted[0] : traces[1].accepted[0];
    left = 0;
    for (int p = 0; p < 2; p++) begin
      first_open[p] = 0;
      if (traces[p].accepted.size() > 0 && traces[p].accepted[0] < start) begin
        start = traces[p].accepted[0];
      end
      foreach (traces[p].accepted[i]) begin
        issued[p].push_back(0);
        issue[p].push_back(0);
        left++;
      end
    end

    for (longint c = start + pick_delay; left > 0 && c < start + 100000; c++) begin
      taken_bank = -1;
      for (int turn = 0; turn < 2; turn++) begin
        port = ((c + parity) % 2 == 0) ? turn : 1 - turn;
        pick[port] = -1;
        for (int i = first_open[port]; i < traces[port].accepted.size() && pick[port] < 0; i++) begin
          if (traces[port].accepted[i] + pick_delay > c) begin
            break;
          end
          if (!issued[port][i] && traces[port].bank[i] != taken_bank) begin
            pick[port] = i;
          end
        end
        if (pick[port] >= 0) begin
          issued[port][pick[port]] = 1;
          issue[port][pick[port]] = c;
          taken_bank = traces[port].bank[pick[port]];
          left--;
          while (first_open[port] < issued[port].size() && issued[port][first_open[port]]) begin
            first_open[port]++;
          end
        end
      end
    end

    mismatches = 0;
    first = "";
    for (int p = 0; p < 2; p++) begin
      response = 0;
      foreach (issue[p][i]) begin
        response = issue[p][i] + answer_delay > response + 1 ? issue[p][i] + answer_delay : response + 1;
        if (response != traces[p].answered[i]) begin
          if (mismatches == 0) begin
            first = $sformatf("port %0d lookup %0d (bank %0d) accepted at cycle %0d: response at %0d, rule gives %0d", p,
                              i, traces[p].bank[i], traces[p].accepted[i], traces[p].answered[i], response);
          end
          mismatches++;
        end
      end
    end
    return mismatches;
  endfunction

  task automatic test_latency();
    key_t key;
    int bank;
    int mismatches;
    int uncontended;
    int fewest;
    string first;
    string first_seen;
    string matched;

    power_up();
    fill_random(256);

    // single lookups, one at a time
    for (int i = 0; i < 32; i++) begin
      key = (i % 4 == 3) ? fresh_key() : present_keys[random_below(present_keys.size())];
      push_lookup(i % 2, key);
      drain(1000, "single lookup");
    end

    // Both ports at full rate, port 0 to banks 0..3 and port 1 to banks 4..7,
    // so no bank is ever wanted by both.
    foreach (present_keys[i]) begin
      bank = bank_of(present_keys[i]);
      if (bank < 4) begin
        lookup_pool0.push_back(present_keys[i]);
      end else begin
        lookup_pool1.push_back(present_keys[i]);
      end
    end
    for (int i = 0; i < 64; i++) begin
      lookup_pool0.push_back(fresh_key_in_bank(i % 4));
      lookup_pool1.push_back(fresh_key_in_bank(4 + i % 4));
    end
    lookup_mode = '{2, 2};
    clk_cycles(2000);
    lookup_mode = '{0, 0};
    drain(2000, "latency stream");

    $display("FIGURE lookup_latency %0d", worst_latency);
    $display("lookup latency: best %0d, worst %0d cycles over %0d lookups", best_latency, worst_latency,
             accepted_lookups[0] + accepted_lookups[1]);
    check(worst_latency <= 12, $sformatf("lookup latency %0d cycles without contention, limit 12", worst_latency));
    check(best_latency == worst_latency, "lookup latency varies without contention");
    uncontended = worst_latency;
    check(accepted_lookups[0] + accepted_lookups[1] > 3500, "latency stream too short");

    // Both ports to all banks: the response cycles must follow the
    // scheduler rule, with one of the two priority phases.
    lookup_pool0 = present_keys;
    lookup_pool1 = present_keys;
    for (int i = 0; i < 8; i++) begin
      lookup_pool1.push_back(lookup_pool0[i]);
    end
    @(posedge clk);
    trace_on = 1;
    lookup_offer_pct = '{90, 70};
    lookup_mode = '{2, 2};
    clk_cycles(1500);
    lookup_mode = '{0, 0};
    drain(2000, "contended stream");

    // Then both ports crowded onto one shared bank and one bank of their own,
    // so entries wait and pass each other. The shared bank goes round all
    // eight, because each port keeps a fallback pick for every bank.
    lookup_offer_pct = '{100, 100};
    for (int shared = 0; shared < BANKS; shared++) begin
      lookup_pool0.delete();
      lookup_pool1.delete();
      foreach (present_keys[i]) begin
        bank = bank_of(present_keys[i]);
        if (bank == shared || bank == (shared + 3) % BANKS) begin
          lookup_pool0.push_back(present_keys[i]);
        end
        if (bank == shared || bank == (shared + 5) % BANKS) begin
          lookup_pool1.push_back(present_keys[i]);
        end
      end
      lookup_mode = '{2, 2};
      clk_cycles(250);
    end
    lookup_mode = '{0, 0};
    drain(2000, "crowded stream");
    trace_on = 0;
    lookup_offer_pct = '{100, 100};
    // The uncontended latency splits into the cycles up to the pick (two in
    // the pipeline table) and those after it; every split and both priority
    // phases are tried, and one must match every response.
    fewest = 1 << 30;
    matched = "";
    for (int pick_delay = 2; pick_delay <= uncontended - 8; pick_delay++) begin
      for (int parity = 0; parity < 2; parity++) begin
        mismatches = scheduler_mismatches(parity, pick_delay, uncontended - pick_delay, first);
        if (mismatches == 0 && matched == "") begin
          matched = $sformatf("pick %0d cycles after acceptance, response %0d after the pick, priority phase %0d",
                              pick_delay, uncontended - pick_delay, parity);
        end
        if (mismatches < fewest) begin
          fewest = mismatches;
          first_seen = first;
        end
      end
    end
    $display("contended stream: %0d and %0d lookups; %s", traces[0].accepted.size(), traces[1].accepted.size(),
             matched == "" ? $sformatf("best fit leaves %0d responses off the scheduler rule", fewest) : matched);
    check(traces[0].accepted.size() > 500 && traces[1].accepted.size() > 500, "contended stream too short");
    check(matched != "", $sformatf("response cycles off the scheduler rule, %0d at best, first %s", fewest, first_seen));
    check_counters("after the latency stream");
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through bus

  task automatic test_passthrough();
    power_up();
    fill_random(200);
    lookup_pool0 = present_keys;
    lookup_pool1 = present_keys;
    lookup_mode = '{2, 2};
    lookup_ready_pct = '{80, 90};
    for (int i = 0; i < 40; i++) begin
      push_update(OP_INSERT, fresh_key(), random_payload());
      clk_cycles(50);
    end
    lookup_mode = '{0, 0};
    lookup_ready_pct = '{100, 100};
    drain(4000, "pass-through traffic");
    $display("FIGURE passthrough_latency %0d", u_pass.worst_latency);
    $display("pass-through: %0d cycles checked, latency %0d..%0d", u_pass.checked_cycles, u_pass.best_latency,
             u_pass.worst_latency);
    check(u_pass.checked_cycles > 2000 && u_pass.best_latency == 2 && u_pass.worst_latency == 2,
          "pass-through latency is not exactly 2 in every cycle");
  endtask

  // ---------------------------------------------------------------------------
  // Displacement, homeless entries and the move log

  task automatic test_displacement();
    int bank;
    int x;
    int y;
    int p;
    int q;
    int u;
    int entry;
    key_t chain [$];
    key_t cycle_keys [$];
    key_t victims [$];
    key_t key;
    key_t homeless_key;
    key_t absent;
    key_t a1;
    key_t a2;
    key_t c1;
    key_t v1;
    key_t v2;
    payload_t payload;
    bit valid;

    watchdog_cycles = 300000;
    power_up();
    fill_random(600);

    // chain of three moves in bank 3, with lookups of its keys while it runs
    bank = 3;
    build_chain(bank, chain);
    lookup_list(chain, 2);
    drain(4000, "chain lookups");
    check_log(bank, "after the chain");

    // 32 moves, then the displaced entry stays homeless
    start_cycle(bank, x, y, cycle_keys);
    key = key_at(bank, x, y);
    lookup_list(cycle_keys, 20);
    lookup_list(chain, 4);
    insert_expect(key, random_payload(), RES_FAIL_MOVES, 32, "32-move cycle");
    cycle_keys.push_back(key);
    lookup_list(cycle_keys, 3);
    drain(4000, "cycle lookups");
    check_log(bank, "after FAIL_MOVES");
    check(homeless_total(bank) == 1, "construction: one homeless entry expected");

    // the homeless key: found on both ports, updated in the log, deleted,
    // inserted again
    homeless_key = find_homeless(cycle_keys);
    lookup_both(homeless_key, 4);
    drain(2000, "homeless lookups");
    insert_expect(homeless_key, random_payload(), RES_UPDATED, 0, "insert of a homeless key");
    lookup_both(homeless_key, 4);
    drain(2000, "homeless lookups after update");
    command_expect(OP_DELETE, homeless_key, '0, RES_DELETED, 0, "delete of a homeless key");
    lookup_both(homeless_key, 4);
    drain(2000, "lookups after the homeless delete");
    check_log(bank, "after the homeless delete");
    lookup_list(cycle_keys, 4);
    insert_expect(homeless_key, random_payload(), RES_FAIL_MOVES, 32, "re-insert of the deleted key");
    lookup_list(cycle_keys, 3);
    drain(4000, "lookups after the re-insert");
    check_log(bank, "after the re-insert");

    // release through the snapshot
    first_homeless(bank, entry);
    check(entry >= 0, "no homeless entry in BANK_STATUS");
    select_homeless(bank, entry, key, payload, valid);
    check(valid && homeless(key), $sformatf("snapshot of entry %0d: valid %0d key %h", entry, valid, key));
    release_expect(bank, 0, "release of an unchanged entry");
    lookup_both(key, 3);
    drain(2000, "lookups after the release");
    check_log(bank, "after the release");
    cycle_keys.push_back(key_at(bank, x, y));
    insert_expect(cycle_keys[$], random_payload(), RES_FAIL_MOVES, 32, "new homeless entry");

    // refused: the entry's payload changed after the snapshot
    first_homeless(bank, entry);
    select_homeless(bank, entry, key, payload, valid);
    check(valid, "snapshot not valid");
    insert_expect(key, random_payload(), RES_UPDATED, 0, "payload change after the snapshot");
    release_expect(bank, 1, "release after a payload change");
    lookup_both(key, 3);
    drain(2000, "lookups after a refused release");

    // refused: the entry was deleted and another victim took a log entry
    select_homeless(bank, entry, key, payload, valid);
    check(valid, "snapshot not valid");
    command_expect(OP_DELETE, key, '0, RES_DELETED, 0, "delete after the snapshot");
    cycle_keys.push_back(key_at(bank, x, y));
    insert_expect(cycle_keys[$], random_payload(), RES_FAIL_MOVES, 32, "new victim after the snapshot");
    release_expect(bank, 1, "release after delete and reuse");
    lookup_list(cycle_keys, 2);
    drain(2000, "lookups after the second refusal");

    // refused: no valid snapshot, whose data registers read 0 although they
    // still hold the last entry taken
    release_expect(bank, 1, "release without a snapshot");
    for (int i = 0; i < 3; i++) begin
      check_reg(bank_address(bank, BANK_HL_DATA0 + 8'(4 * i)), '1, "snapshot data while invalid");
    end
    check_log(bank, "after the refusals");

    // FAIL_LOG_FULL once all eight entries are homeless
    while (homeless_total(bank) < LOG_ENTRIES && errors == 0) begin
      cycle_keys.push_back(key_at(bank, x, y));
      insert_expect(cycle_keys[$], random_payload(), RES_FAIL_MOVES, 32, "filling the log");
    end
    check_log(bank, "with a full log");
    absent = key_at(bank, empty_bucket(bank, 0), empty_bucket(bank, 1));
    lookup_list(cycle_keys, 1);
    insert_expect(absent, random_payload(), RES_FAIL_LOG_FULL, 0, "insert with a full log");
    lookup_both(absent, 2);
    insert_expect(chain[0], random_payload(), RES_UPDATED, 0, "update with a full log");
    command_expect(OP_DELETE, chain[3], '0, RES_DELETED, 0, "delete with a full log");
    lookup_list(chain, 2);
    lookup_list(cycle_keys, 2);
    drain(4000, "lookups with a full log");
    first_homeless(bank, entry);
    select_homeless(bank, entry, key, payload, valid);
    release_expect(bank, 0, "release from a full log");
    insert_expect(absent, random_payload(), RES_INSERTED, 0, "insert after a release");
    lookup_both(absent, 2);
    lookup_both(key, 2);
    drain(2000, "lookups after the log emptied");

    // No victim: both slots of T0[x] in bank 5 are made uncorrectable by two
    // injected double-bit errors.
    bank = 5;
    x = empty_bucket(bank, 0);
    inject(bank, 0, 0, 3, 60, 1);
    a1 = key_at(bank, x, empty_bucket(bank, 1));
    insert_expect(a1, random_payload(), RES_INSERTED, 0, "first slot of the bad row");
    inject(bank, 0, 1, 90, 17, 1);
    a2 = key_at(bank, x, empty_bucket(bank, 1));
    insert_expect(a2, random_payload(), RES_INSERTED, 0, "second slot of the bad row");
    check_reg(bank_address(bank, BANK_ERR_INJ), '1, "ERR_INJ after use");
    lookup_both(a1, 2);
    lookup_both(a2, 2);
    y = empty_bucket(bank, 1);
    victims.push_back(key_at(bank, x, y));
    victims.push_back(key_at(bank, x, y));
    foreach (victims[i]) begin
      insert_expect(victims[i], random_payload(), RES_INSERTED, 0, "T1 bucket beside the bad row");
    end
    c1 = key_at(bank, x, y);
    lookup_list(victims, 4);
    insert_expect(c1, random_payload(), RES_FAIL_NO_VICTIM, 0, "no victim at the first step");
    lookup_both(c1, 3);
    lookup_list(victims, 2);
    drain(2000, "lookups after no victim");

    // Two moves, then the second victim's alternate bucket is the bad row
    p = empty_bucket(bank, 0);
    q = empty_bucket(bank, 1);
    u = empty_bucket(bank, 1);
    v2 = key_at(bank, x, u);
    insert_expect(v2, random_payload(), RES_INSERTED, 0, "V2 into T1[u] slot 0");
    victims.push_back(v2);
    victims.push_back(key_at(bank, x, u));
    insert_expect(victims[$], random_payload(), RES_INSERTED, 0, "T1[u] slot 1");
    v1 = key_at(bank, p, u);
    insert_expect(v1, random_payload(), RES_INSERTED, 0, "V1 into T0[p] slot 0");
    victims.push_back(v1);
    victims.push_back(key_at(bank, p, random_below(BUCKETS)));
    insert_expect(victims[$], random_payload(), RES_INSERTED, 0, "T0[p] slot 1");
    victims.push_back(key_at(bank, p, q));
    insert_expect(victims[$], random_payload(), RES_INSERTED, 0, "T1[q] slot 0");
    victims.push_back(key_at(bank, p, q));
    insert_expect(victims[$], random_payload(), RES_INSERTED, 0, "T1[q] slot 1");
    key = key_at(bank, p, q);
    lookup_list(victims, 6);
    insert_expect(key, random_payload(), RES_FAIL_NO_VICTIM, 2, "no victim after two moves");
    check(homeless(v2), "construction: V2 should be homeless");
    victims.push_back(key);
    lookup_list(victims, 2);
    lookup_both(c1, 2);
    drain(4000, "lookups after the second no-victim case");
    check_log(bank, "after no victim");
    check_log(3, "at the end");
    check_counters("after displacement");
  endtask

  // ---------------------------------------------------------------------------
  // SEC-DED: injected errors, lookups, row rewrites and counters

  // An injection aimed at a slot that the row write keeps uncorrectable is not
  // applied, and the write still disarms ERR_INJ. One key of bank 2 on an
  // empty bucket, one command at a time: the first insert is stored with
  // check bits 0 and 1 inverted, the second goes to slot 1 beside it, and an
  // update with check bit 0 armed against slot 0 must not turn that slot's
  // syndrome 8'h03 into a correctable one, which would bring back the first
  // payload as a second copy of the key.
  task automatic injection_on_flagged_slot();
    key_t key;
    int bucket;
    ecc_result_t decoded;

    bucket = empty_bucket(2, 0);
    key = key_at(2, bucket, empty_bucket(2, 1));
    write_reg(bank_address(2, BANK_ERR_INJ), 32'h8000_d958);
    insert_expect(key, 38'h2c_a812_29a6, RES_INSERTED, 0, "insert with check bits 0 and 1 inverted");
    insert_expect(key, 38'h0b_ed41_1045, RES_INSERTED, 0, "insert beside the flagged slot");
    write_reg(bank_address(2, BANK_ERR_INJ), 32'h8000_0058);
    insert_expect(key, 38'h30_fa08_02b3, RES_UPDATED, 0, "update with the flagged slot selected");
    check_reg(bank_address(2, BANK_ERR_INJ), '1, "ERR_INJ after a write that kept its slot uncorrectable");
    decoded = ecc_decode(model.slot_code(2, 0, bucket, 0));
    check(decoded.outcome == ECC_UNCORRECTABLE, "construction: slot 0 no longer decodes uncorrectable");
    check(peek_key(key) == {LK_HIT, 38'h30_fa08_02b3}, "construction: the update is not the only hit");

    push_lookup(0, key);
    drain(2000, "lookup beside the flagged slot");
    command_expect(OP_DELETE, key, '0, RES_DELETED, 0, "delete beside the flagged slot");
    check(peek_key(key) == {LK_UNCORRECTABLE, 38'h0}, "construction: the deleted key is still found");
    push_lookup(1, key);
    drain(2000, "lookup after the delete");
    check_counters("after an injection on a flagged slot", 2);
  endtask

  task automatic test_ecc();
    int bank;
    int x;
    int y;
    int z;
    key_t k1;
    key_t k2;
    key_t k3;
    key_t k4;
    key_t k5;
    key_t k6;
    key_t k7;
    key_t absent;
    int bit_a;
    int bit_b;
    int rows_t0 [BANKS];
    int rows_t1 [BANKS];
    int last_decoder [BANKS];
    int entry;
    int position;
    logic [31:0] value;
    ecc_result_t decoded;
    key_t bank_keys [BANKS][$];

    power_up();
    injection_on_flagged_slot();
    bank = 1;
    fill_random(300, bank);

    // single-bit data error in a written slot: corrected by every lookup
    x = empty_bucket(bank, 0);
    bit_a = random_below(SLOT_DATA_W);
    inject(bank, 0, 0, bit_a, 0, 0);
    k1 = key_at(bank, x, empty_bucket(bank, 1));
    insert_expect(k1, random_payload(), RES_INSERTED, 0, "single-bit error");
    check_reg(bank_address(bank, BANK_ERR_INJ), '1, "ERR_INJ after use");
    lookup_both(k1, 3);
    drain(2000, "lookups of a corrected slot");
    check_counters("after a corrected slot", bank);

    // single-bit error in the check bits
    inject(bank, 0, 0, SLOT_DATA_W + random_below(CHECK_W), 0, 0);
    k2 = key_at(bank, empty_bucket(bank, 0), empty_bucket(bank, 1));
    insert_expect(k2, random_payload(), RES_INSERTED, 0, "check-bit error");
    lookup_both(k2, 2);
    drain(2000, "lookups of a corrected check bit");
    check_counters("after a corrected check bit", bank);

    // A rewrite of the row comes from the corrected copy, so the error goes.
    k3 = key_at(bank, x, empty_bucket(bank, 1));
    insert_expect(k3, random_payload(), RES_INSERTED, 0, "second slot of the corrected row");
    lookup_both(k1, 2);
    lookup_both(k3, 2);
    drain(2000, "lookups after the scrub");
    check_counters("after the rewrite of a corrected row", bank);

    // single-bit error in an empty slot of T1: corrected and still free
    y = empty_bucket(bank, 1);
    inject(bank, 1, 1, random_below(SLOT_W), 0, 0);
    k4 = key_at(bank, x, y);
    insert_expect(k4, random_payload(), RES_INSERTED, 0, "T1 slot 0 beside a bad empty slot");
    lookup_both(k4, 2);
    drain(2000, "lookups beside a bad empty slot");
    check_counters("after an error in an empty slot", bank);
    k5 = key_at(bank, x, y);
    insert_expect(k5, random_payload(), RES_INSERTED, 0, "insert into the corrected empty slot");
    lookup_both(k4, 1);
    lookup_both(k5, 2);
    drain(2000, "lookups after filling the corrected slot");

    // double-bit error: the slot is lost and flagged
    z = empty_bucket(bank, 0);
    bit_a = random_below(SLOT_W);
    do begin
      bit_b = random_below(SLOT_W);
    end while (bit_b == bit_a);
    inject(bank, 0, 0, bit_a, bit_b, 1);
    k6 = key_at(bank, z, empty_bucket(bank, 1));
    insert_expect(k6, random_payload(), RES_INSERTED, 0, "double-bit error");
    lookup_both(k6, 2);
    absent = key_at(bank, z, empty_bucket(bank, 1));
    lookup_both(absent, 2);
    drain(2000, "lookups of an uncorrectable slot");
    check_counters("after an uncorrectable slot", bank);

    // An insert into the row with the flagged slot takes the other slot and
    // writes the flagged one back still uncorrectable (no false hit).
    k7 = key_at(bank, z, empty_bucket(bank, 1));
    insert_expect(k7, random_payload(), RES_INSERTED, 0, "insert beside an uncorrectable slot");
    lookup_both(k6, 2);
    lookup_both(k7, 2);
    lookup_both(absent, 1);
    drain(2000, "lookups after the rewrite of a flagged row");
    check_counters("after the rewrite of a flagged row", bank);

    // the lost key can be inserted again, into its T1 bucket
    insert_expect(k6, random_payload(), RES_INSERTED, 0, "re-insert of the lost key");
    lookup_both(k6, 2);
    command_expect(OP_DELETE, k7, '0, RES_DELETED, 0, "delete beside the flagged slot");
    lookup_both(k7, 2);
    insert_expect(absent, random_payload(), RES_INSERTED, 0, "insert into the freed slot");
    lookup_both(absent, 2);
    lookup_both(k6, 1);
    drain(2000, "lookups after the flagged row changed");

    // double-bit error in the check bits of a T1 slot
    inject(bank, 1, 0, SLOT_DATA_W + 1, SLOT_DATA_W + 6, 1);
    k2 = key_at(bank, x, empty_bucket(bank, 1));
    insert_expect(k2, random_payload(), RES_INSERTED, 0, "check-bit double error in T1");
    lookup_both(k2, 2);
    drain(2000, "lookups of a T1 uncorrectable slot");

    // Every bank: four keys share a T0 and a T1 bucket and fill their four
    // slots, so that each key is read by its own one of the slot decoders.
    for (int b = 0; b < BANKS; b++) begin
      rows_t0[b] = empty_bucket(b, 0);
      rows_t1[b] = empty_bucket(b, 1);
      for (int d = 0; d < 4; d++) begin
        bank_keys[b].push_back(key_at(b, rows_t0[b], rows_t1[b]));
        push_update(OP_INSERT, bank_keys[b][$], random_payload());
      end
    end
    drain(4000, "keys for the slot decoders");
    for (int b = 0; b < BANKS; b++) begin
      for (int d = 0; d < 4; d++) begin
        decoded = ecc_decode(model.slot_code(b, d / 2, d < 2 ? rows_t0[b] : rows_t1[b], d % 2));
        check(decoded.data[SLOT_VALID] && decoded.data[SLOT_KEY_LSB +: KEY_W] == bank_keys[b][d],
              $sformatf("construction: bank %0d key %0d is not in table %0d slot %0d", b, d, d / 2, d % 2));
      end
    end

    // A single-bit error in every bit of every slot of every bank. A round
    // arms one error per bank and rewrites the key in that slot with it, and
    // the next round looks the key up before the bank writes again, so that
    // lookups and rewrites never overlap in one bank and the error counters
    // stay exact. The error is set through bit a or through bit b, with bit a
    // at 96 or above, so that each selector flips every bit in two of the
    // four slots.
    for (int round = 0; round <= 4 * SLOT_W; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (round > 0) begin
          lookup_both(bank_keys[b][last_decoder[b]]);
        end
        if (round < 4 * SLOT_W) begin
          entry = (round + 97 * b) % (4 * SLOT_W);
          last_decoder[b] = entry / SLOT_W;
          position = entry % SLOT_W;
          value = 32'h8000_0000 | (32'(last_decoder[b] / 2) << 17) | (32'(last_decoder[b] % 2) << 16);
          if ((position + last_decoder[b]) % 2 == 0) begin
            value = value | (32'(random_below(128)) << 8) | 32'(position);
          end else begin
            value = value | 32'h8000 | (32'(position) << 8) | 32'(SLOT_W + random_below(128 - SLOT_W));
          end
          write_reg(bank_address(b, BANK_ERR_INJ), value);
          push_update(OP_INSERT, bank_keys[b][last_decoder[b]], random_payload());
        end
      end
    end
    drain(4000, "single-bit error sweep");
    check_counters("after the single-bit error sweep");

    // a double-bit error in a fresh row of every bank
    for (int b = 0; b < BANKS; b++) begin
      bit_a = random_below(SLOT_W);
      bit_b = (bit_a + 1 + random_below(SLOT_W - 1)) % SLOT_W;
      inject(b, 0, random_below(2), bit_a, bit_b, 1);
      bank_keys[b].push_back(key_at(b, empty_bucket(b, 0), empty_bucket(b, 1)));
      push_update(OP_INSERT, bank_keys[b][$], random_payload());
    end
    drain(4000, "double-bit errors in every bank");
    for (int b = 0; b < BANKS; b++) begin
      lookup_list(bank_keys[b]);
    end
    drain(4000, "lookups of every injected key");
    check_counters("at the end");
    for (int i = 0; i < BANKS; i++) begin
      check_log(i, "at the end");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Hash matrix change, refusals and firmware clears

  task automatic test_hash();
    key_t first_keys [$];
    key_t second_keys [$];
    key_t cycle_keys [BANKS][$];
    key_t added [$];
    int cycle_x [BANKS];
    int cycle_y [BANKS];
    key_t pool [$];
    key_t key;
    payload_t payload;
    bit valid;
    int entry;
    logic [KEY_W-1:0] new_rows [HASH_ROWS];
    logic [31:0] data;
    longint clear_asked;
    longint clear_acked;
    longint last_status;
    int last_chain;

    watchdog_cycles = 400000;
    power_up();
    fill_random(200);
    first_keys = present_keys;
    foreach (first_keys[i]) begin
      push_lookup(i % 2, first_keys[i]);
    end
    drain(10000, "first lookups");

    // a matrix write while enabled is refused
    write_reg(hash_address(5, 0), ~rows[5][31:0]);
    check_reg(hash_address(5, 0), '1, "refused HASH_LO");
    check_reg(REG_STATUS, 32'h30f, "matrix refused");
    write_reg(REG_STATUS, 32'h200);
    check_reg(REG_STATUS, 32'h30f, "after W1C");

    // disable; lookups and updates offered meanwhile wait
    write_reg(REG_CTRL, 32'h0);
    expect_ports_closed = 1;
    wait_status(32'h8, 32'h8, 400, "idle");
    check_reg(REG_STATUS, 32'h30f, "disabled");
    for (int i = 0; i < 8; i++) begin
      push_lookup(i % 2, first_keys[i]);
    end

    // new matrices, broadcast to every bank
    for (int r = 0; r < HASH_ROWS; r++) begin
      new_rows[r] = random_key();
      write_reg(hash_address(r, 0), new_rows[r][31:0]);
      write_reg(hash_address(r, 1), 32'(new_rows[r][47:32]));
    end
    // The refill below shows the whole matrix at work in the top and in
    // every bank, so a sample of rows is read back here.
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = new_rows[r];
    end
    for (int r = 2; r < HASH_ROWS; r += 7) begin
      check_reg(hash_address(r, 0), '1, "new HASH_LO");
      check_reg(hash_address(r, 1), '1, "new HASH_HI");
    end
    for (int b = 0; b < BANKS; b++) begin
      check_reg(bank_address(b, BANK_MAT_BASE + 8'(8 * ((3 * b) % BANK_MATRIX_ROWS) + 4 * (b % 2))), '1,
                "MAT broadcast");
    end
    check_reg(REG_STATUS, 32'h30f, "clear needed");

    // enabling without the clear is refused
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_CTRL, '1, "refused enable");
    check_reg(REG_STATUS, 32'h30f, "enable refused");
    clk_cycles(200);
    write_reg(REG_STATUS, 32'h100);
    check_reg(REG_STATUS, 32'h30f, "after W1C");

    // clear, then enable
    write_reg(REG_CTRL, 32'h2);
    wait_status(32'h6, 32'h0, 400, "clear done");
    check_reg(REG_STATUS, 32'h30f, "cleared");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after the clear");
    end
    expect_ports_closed = 0;
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, 32'h30f, "enabled");
    wait_ports_ready();

    // refill with the new hash: new keys and part of the old ones
    fill_random(200);
    for (int i = 0; i < 100; i++) begin
      push_update(OP_INSERT, first_keys[i], random_payload());
    end
    drain(20000, "refill");
    second_keys = present_keys;
    foreach (first_keys[i]) begin
      push_lookup(i % 2, first_keys[i]);
    end
    foreach (second_keys[i]) begin
      push_lookup(1 - i % 2, second_keys[i]);
    end
    drain(20000, "lookups after the hash change");
    check_counters("after the hash change", 0);

    // a matrix write while disabled but with work outstanding is refused
    status_stall = 1;
    lookup_stall[0] = 1;
    for (int i = 0; i < 4; i++) begin
      push_lookup(0, second_keys[i]);
    end
    push_update(OP_INSERT, fresh_key(), random_payload());
    wait_taken();
    clk_cycles(40);
    write_reg(REG_CTRL, 32'h0);
    expect_ports_closed = 1;
    write_reg_unmodelled(hash_address(7, 0), ~rows[7][31:0]);
    read_reg(REG_STATUS, data);
    check(data[STATUS_MATRIX_REFUSED] && !data[STATUS_IDLE] && !data[STATUS_CLEAR_NEEDED],
          $sformatf("HASH write with work outstanding: STATUS %h, expected refused, not idle", data));
    check_reg(hash_address(7, 0), '1, "HASH_LO after a refused write");
    write_reg_unmodelled(REG_STATUS, 32'h200);
    status_stall = 0;
    lookup_stall[0] = 0;
    drain(4000, "outstanding work");
    wait_status(32'h8, 32'h8, 400, "idle");
    expect_ports_closed = 0;
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, 32'h30f, "enabled again");
    wait_ports_ready();

    // Every bank: a bucket pair that cycles until all eight log entries are
    // homeless, lookups of all of them, and an insert that finds the log full.
    // The engines work in parallel.
    for (int b = 0; b < BANKS; b++) begin
      cycle_x[b] = empty_bucket(b, 0);
      cycle_y[b] = empty_bucket(b, 1);
      for (int i = 0; i < 4; i++) begin
        cycle_keys[b].push_back(key_at(b, cycle_x[b], cycle_y[b]));
        push_update(OP_INSERT, cycle_keys[b][$], random_payload());
      end
    end
    drain(20000, "cycle set-up in every bank");
    for (int round = 0; round < LOG_ENTRIES; round++) begin
      for (int b = 0; b < BANKS; b++) begin
        cycle_keys[b].push_back(key_at(b, cycle_x[b], cycle_y[b]));
        push_update(OP_INSERT, cycle_keys[b][$], random_payload());
      end
      drain(20000, "homeless entries in every bank");
    end
    added.delete();
    for (int b = 0; b < BANKS; b++) begin
      check(homeless_total(b) == LOG_ENTRIES, $sformatf("construction: bank %0d has %0d homeless entries, not %0d",
                                                        b, homeless_total(b), LOG_ENTRIES));
      added.push_back(key_at(b, empty_bucket(b, 0), empty_bucket(b, 1)));
      push_update(OP_INSERT, added[$], random_payload());
      lookup_list(cycle_keys[b]);
      check_log(b, "with a full log");
    end
    lookup_list(added);
    drain(20000, "lookups of homeless entries");

    // Releases through the snapshot, each of which must leave every other
    // entry. The highest entry goes first, the next long insert takes it
    // again, and then another entry goes while it is back.
    for (int turn = 0; turn < 2; turn++) begin
      for (int b = 0; b < BANKS; b++) begin
        read_reg(bank_address(b, BANK_STATUS), data);
        entry = -1;
        for (int e = 0; e < LOG_ENTRIES; e++) begin
          if (data[e] && (turn == 0 || entry < 0 || (e < LOG_ENTRIES - 1 && random_below(2) == 0))) begin
            entry = e;
          end
        end
        select_homeless(b, entry, key, payload, valid);
        check(valid, $sformatf("bank %0d: snapshot of homeless entry %0d not valid", b, entry));
        release_expect(b, 0, "release in every bank");
        check_log(b, "after a release");
        lookup_list(cycle_keys[b]);
      end
      drain(20000, "lookups after the releases");
      if (turn == 0) begin
        for (int b = 0; b < BANKS; b++) begin
          cycle_keys[b].push_back(key_at(b, cycle_x[b], cycle_y[b]));
          push_update(OP_INSERT, cycle_keys[b][$], random_payload());
        end
        drain(20000, "refill of the released entries");
        for (int b = 0; b < BANKS; b++) begin
          check_log(b, "after the refill");
        end
      end
    end

    // two deletes of homeless keys per bank leave room for the long inserts below
    for (int i = 0; i < 2; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        push_update(OP_DELETE, find_homeless(cycle_keys[b]), '0);
      end
      drain(20000, "deletes of homeless keys");
    end

    // BANK_STATUS shows the engine busy while long inserts run
    for (int b = 0; b < BANKS; b++) begin
      added.delete();
      busy_read(b, cycle_x[b], cycle_y[b], added);
      foreach (added[i]) begin
        cycle_keys[b].push_back(added[i]);
      end
    end
    drain(20000, "long inserts");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after the long inserts");
    end

    // a valid snapshot in every bank, for the clear to drop
    for (int b = 0; b < BANKS; b++) begin
      first_homeless(b, entry);
      if (entry < 0) begin
        fail($sformatf("construction: bank %0d has no homeless entry before the clear", b));
        continue;
      end
      select_homeless(b, entry, key, payload, valid);
      check(valid, $sformatf("bank %0d: snapshot of homeless entry %0d not valid before the clear", b, entry));
    end

    // Firmware clear with homeless entries in every bank and a long insert
    // running in each when the clear is asked for, under lookup traffic.
    pool.delete();
    for (int b = 0; b < BANKS; b++) begin
      foreach (cycle_keys[b][i]) begin
        pool.push_back(cycle_keys[b][i]);
      end
    end
    foreach (second_keys[i]) begin
      if (i < 64) begin
        pool.push_back(second_keys[i]);
      end
    end
    lookup_pool0 = pool;
    lookup_pool1 = pool;
    lookup_mode = '{2, 2};
    lookup_ready_pct = '{70, 85};
    status_ready_pct = 60;
    for (int b = 0; b < BANKS; b++) begin
      cycle_keys[b].push_back(key_at(b, cycle_x[b], cycle_y[b]));
      push_update(OP_INSERT, cycle_keys[b][$], random_payload());
    end
    wait_taken();
    last_chain = command_count - 1;
    clear_asked = cycle;
    write_reg(REG_CTRL, 32'h3);
    clear_acked = cycle;
    // updates offered during the clear wait for it
    for (int i = 0; i < 6; i++) begin
      push_update(OP_INSERT, fresh_key(), random_payload());
    end
    last_status = 0;
    while (status_count <= last_chain) begin
      @(posedge clk);
      last_status = cycle;
    end
    $display("clear asked at cycle %0d, acknowledged at %0d; the running inserts ended at %0d", clear_asked,
             clear_acked, last_status);
    check(last_status > clear_acked, "the clear did not meet a running insert (bench timing)");
    wait_status(32'h6, 32'h0, 400, "firmware clear done");
    lookup_mode = '{0, 0};
    lookup_ready_pct = '{100, 100};
    status_ready_pct = 100;
    drain(20000, "traffic across the clear");
    check_reg(REG_STATUS, 32'h30f, "after the firmware clear");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after the clear");
      lookup_list(cycle_keys[b]);
    end

    // the snapshots are gone, their data reads 0 and a release is refused
    for (int b = 0; b < BANKS; b++) begin
      check_reg(bank_address(b, BANK_HL_STATUS), 32'h31, "snapshot after the clear");
      check_reg(bank_address(b, BANK_HL_DATA0), '1, "snapshot after the clear");
      check_reg(bank_address(b, BANK_HL_DATA1), '1, "snapshot after the clear");
      check_reg(bank_address(b, BANK_HL_DATA2), '1, "snapshot after the clear");
      release_expect(b, 1, "release after the clear");
    end

    lookup_list(second_keys, 1);
    drain(20000, "lookups after the firmware clear");

    // the cleared logs work again: a chain of three moves and a homeless
    // entry in every bank
    for (int b = 0; b < BANKS; b++) begin
      added.delete();
      build_chain(b, added);
      start_cycle(b, cycle_x[b], cycle_y[b], added);
      foreach (added[i]) begin
        cycle_keys[b].push_back(added[i]);
      end
      drain(20000, "cycle after the clear");
      added.delete();
      busy_read(b, cycle_x[b], cycle_y[b], added);
      foreach (added[i]) begin
        cycle_keys[b].push_back(added[i]);
      end
    end
    drain(20000, "homeless entries after the clear");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after the chains that followed the clear");
      lookup_list(cycle_keys[b]);
    end
    drain(20000, "lookups after the chains");
    check_counters("after the firmware clear");

    // The complement of the matrix: each row bit that was 0 is now 1, so under
    // one of the two matrices every key bit reaches every bucket bit of each
    // bank's relocation hash. A bucket pair in every bank then takes four long
    // inserts, which move eight keys many times between both tables.
    write_reg(REG_CTRL, 32'h0);
    expect_ports_closed = 1;
    wait_status(32'h8, 32'h8, 400, "idle before the complement matrix");
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = ~new_rows[r];
      write_reg(hash_address(r, 0), rows[r][31:0]);
      write_reg(hash_address(r, 1), 32'(rows[r][47:32]));
    end
    write_reg(REG_CTRL, 32'h2);
    wait_status(32'h6, 32'h0, 400, "clear after the complement matrix");
    expect_ports_closed = 0;
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, 32'h30f, "enabled with the complement matrix");
    wait_ports_ready();
    for (int b = 0; b < BANKS; b++) begin
      added.delete();
      start_cycle(b, cycle_x[b], cycle_y[b], added);
      for (int i = 0; i < 4; i++) begin
        added.push_back(key_at(b, cycle_x[b], cycle_y[b]));
        insert_expect(added[$], random_payload(), RES_FAIL_MOVES, 32, "long insert under the complement matrix");
      end
      lookup_list(added);
      drain(20000, "lookups under the complement matrix");
      check_log(b, "under the complement matrix");
    end
    check_counters("under the complement matrix");
  endtask

  // ---------------------------------------------------------------------------
  // Register map

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    logic [15:0] unmapped [$];
    int bank;
    int row;
    int full_bank;
    key_t cycle_keys [$];
    int x;
    int y;
    register_read_t expected;

    // STATUS and BANK_STATUS read while the first clear runs
    rst_n = 0;
    mgmt_rst_n = 0;
    mgmt_cycles(5);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    clk_cycles(20);
    @(negedge clk);
    rst_n = 1;
    read_reg(REG_STATUS, data);
    check(data == 32'h0000_0003,
          $sformatf("STATUS %h during the clear after reset, expected its reset value 0x3 (no clear needed)", data));
    read_reg(bank_address(4, BANK_STATUS), data);
    check(data == 32'h0002_0000, $sformatf("BANK_STATUS %h during the clear after reset", data));
    wait_ports_ready();
    learn_depth();

    // reset values: every top register, every bank's status registers and
    // the matrix copies of one bank in full
    check_reg(REG_ID);
    check_reg(REG_CTRL);
    check_reg(REG_STATUS, '1, "all bits");
    check_reg(REG_CONFIG);
    check_counters("after reset", random_below(BANKS));
    for (int r = 0; r < HASH_ROWS; r++) begin
      check_reg(hash_address(r, 0));
      check_reg(hash_address(r, 1));
    end
    full_bank = random_below(BANKS);
    for (int b = 0; b < BANKS; b++) begin
      check_reg(bank_address(b, BANK_STATUS));
      if (b == full_bank) begin
        check_reg(bank_address(b, BANK_ERR_INJ));
        check_reg(bank_address(b, BANK_HL_STATUS));
        for (int i = 0; i < BANK_MATRIX_ROWS; i += 5) begin
          check_reg(bank_address(b, BANK_MAT_BASE + 8'(8 * i)));
          check_reg(bank_address(b, BANK_MAT_BASE + 8'(8 * i + 4)));
        end
      end
    end

    // byte-address bits [1:0] are ignored; write-only registers read 0
    for (int i = 1; i < 4; i++) begin
      check_reg(REG_ID + 16'(i));
    end
    check_reg(REG_CONFIG + 16'h3);
    check_reg(bank_address(1, BANK_HL_SELECT));
    check_reg(bank_address(6, BANK_HL_RELEASE));

    // writes to read-only registers change nothing
    write_reg(REG_ID, 32'hffff_ffff);
    write_reg(REG_CONFIG, 32'h0);
    write_reg(REG_LK0_COUNT, 32'h1234_5678);
    write_reg(REG_UPD_FAIL_COUNT, 32'h1234_5678);
    write_reg(bank_address(2, BANK_CORR_COUNT), 32'h55);
    write_reg(bank_address(2, BANK_STATUS), 32'hffff_ffff);
    write_reg(bank_address(2, BANK_HL_STATUS), 32'hffff_ffff);
    check_reg(REG_ID);
    check_reg(REG_CONFIG);
    check_reg(REG_LK0_COUNT);
    check_reg(REG_UPD_FAIL_COUNT);
    check_reg(bank_address(2, BANK_CORR_COUNT));
    check_reg(bank_address(2, BANK_STATUS));
    check_reg(bank_address(2, BANK_HL_STATUS));

    // unmapped addresses: reg_err, read data 0, writes ignored
    unmapped = '{16'h0020, 16'h0040, 16'h00fc, 16'h0198, 16'h019c, 16'h0200, 16'h0ffc, 16'h1018,
                 16'h101c, 16'h1038, 16'h107c, 16'h1318, 16'h1778, 16'h1800, 16'h8000, 16'hfffc};
    foreach (unmapped[i]) begin
      check_reg(unmapped[i], '1, "unmapped");
      if (i % 3 == 0) begin
        write_reg(unmapped[i], 32'hffff_ffff);
      end
    end
    check_reg(REG_CTRL, '1, "after unmapped writes");
    check_reg(REG_STATUS, '1, "after unmapped writes");

    // a matrix write while enabled is refused and sets STATUS[9]
    write_reg(hash_address(3, 0), 32'h5);
    check_reg(hash_address(3, 0), '1, "refused HASH_LO");
    check_reg(REG_STATUS, '1, "matrix write refused");

    // CTRL: enable with noise around it, clear reads 0; then disable
    write_reg(REG_CTRL, 32'hffff_fffd);
    check_reg(REG_CTRL, 32'h3, "CTRL with noise");
    write_reg(REG_CTRL, 32'h0);
    expect_ports_closed = 1;
    check_reg(REG_CTRL, '1, "disabled");
    wait_status(32'h8, 32'h8, 400, "idle");
    check_reg(REG_STATUS, '1, "disabled and idle");

    // A new random matrix, read back and broadcast, with the top half of
    // HASH_HI reading 0. The rows go from the highest down, so a write that
    // also lands on a higher row is overwritten too late and shows in the
    // read-back of every row of every bank's copy.
    for (int r = HASH_ROWS - 1; r >= 0; r--) begin
      rows[r] = random_key();
      write_reg(hash_address(r, 0), rows[r][31:0]);
      write_reg(hash_address(r, 1), {$urandom(), rows[r][47:32]});
    end
    for (int r = 0; r < HASH_ROWS; r++) begin
      check_reg(hash_address(r, 0), '1, "HASH_LO");
      check_reg(hash_address(r, 1), '1, "HASH_HI");
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 2 * BANK_MATRIX_ROWS; i++) begin
        check_reg(bank_address(b, BANK_MAT_BASE + 8'(4 * i)), '1, "MAT broadcast");
      end
    end
    check_reg(REG_STATUS, '1, "clear needed");

    // STATUS[8] and [9] are sticky and cleared one at a time
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, '1, "enable refused");
    write_reg(REG_STATUS, 32'h0);
    check_reg(REG_STATUS, '1, "STATUS after writing 0");
    write_reg(REG_STATUS, 32'hffff_fcff);
    check_reg(REG_STATUS, '1, "STATUS after writing other bits");
    write_reg(REG_STATUS, 32'h100);
    check_reg(REG_STATUS, '1, "STATUS after clearing bit 8");
    write_reg(REG_STATUS, 32'h200);
    check_reg(REG_STATUS, '1, "STATUS after clearing bit 9");

    // bank windows: ERR_INJ and one MAT row of half the banks, restored
    for (int b = 0; b < BANKS; b += 2) begin
      bank = b + random_below(2);
      value = $urandom() & 32'h0003_ff7f;
      write_reg(bank_address(bank, BANK_ERR_INJ), value | 32'h7ffc_0080);
      check_reg(bank_address(bank, BANK_ERR_INJ), 32'h8003_ff7f, "ERR_INJ");
      write_reg(bank_address(bank, BANK_ERR_INJ), 32'h0);
      row = random_below(BANK_MATRIX_ROWS);
      for (int half = 0; half < 2; half++) begin
        expected = model.reg_read(bank_address(bank, BANK_MAT_BASE + 8'(8 * row + 4 * half)));
        previous = expected.data;
        write_reg(bank_address(bank, BANK_MAT_BASE + 8'(8 * row + 4 * half)), $urandom());
        check_reg(bank_address(bank, BANK_MAT_BASE + 8'(8 * row + 4 * half)), '1, "MAT");
        write_reg(bank_address(bank, BANK_MAT_BASE + 8'(8 * row + 4 * half)), previous);
      end
    end

    // Writes to every other writable register of every bank window must
    // leave the bank's matrix copy alone; the traffic below depends on it.
    for (int b = 0; b < BANKS; b++) begin
      write_reg(bank_address(b, BANK_ERR_INJ), $urandom() & 32'h0003_ff7f);
      write_reg(bank_address(b, BANK_HL_SELECT), 32'(random_below(LOG_ENTRIES)));
      check_reg(bank_address(b, BANK_HL_STATUS), '1, "snapshot of an empty log");
      write_reg(bank_address(b, BANK_HL_RELEASE), $urandom());
      check_reg(bank_address(b, BANK_HL_STATUS), '1, "release without a homeless entry");
      check_reg(bank_address(b, BANK_ERR_INJ), '1, "ERR_INJ");
      write_reg(bank_address(b, BANK_ERR_INJ), 32'h0);
    end

    // clear with the new matrix, enable
    write_reg(REG_CTRL, 32'h2);
    wait_status(32'h6, 32'h0, 400, "clear");
    check_reg(REG_STATUS, '1, "after the clear");
    expect_ports_closed = 0;
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, '1, "enabled");
    wait_ports_ready();

    // counters after known traffic, with bad opcodes and one failing update
    fill_random(200);
    for (int i = 0; i < 200; i++) begin
      push_lookup(0, present_keys[random_below(present_keys.size())]);
      if (i % 3 == 0) begin
        push_lookup(1, fresh_key());
      end
    end
    push_update(2'b00, fresh_key(), random_payload());
    push_update(2'b11, present_keys[0], random_payload());
    push_update(OP_DELETE, fresh_key(), '0);
    drain(20000, "counter traffic");
    start_cycle(0, x, y, cycle_keys);
    insert_expect(key_at(0, x, y), random_payload(), RES_FAIL_MOVES, 32, "failing update");
    check_counters("after known traffic", 0);
    check_log(0, "after a failing update");

    // accesses across the crossing while lookups run; counters only grow
    lookup_pool0 = present_keys;
    lookup_pool1 = present_keys;
    lookup_mode = '{2, 2};
    lookup_ready_pct = '{90, 70};
    previous = 0;
    for (int i = 0; i < 30; i++) begin
      case (random_below(6))
        0: check_reg(REG_ID);
        1: check_reg(hash_address(random_below(HASH_ROWS), random_below(2) == 1));
        2: begin
          bank = random_below(BANKS);
          write_reg(bank_address(bank, BANK_ERR_INJ), $urandom() & 32'h0003_ff7f);
          check_reg(bank_address(bank, BANK_ERR_INJ));
        end
        3: check_reg(unmapped[random_below(unmapped.size())]);
        4: begin
          read_reg(REG_LK0_COUNT, data);
          expected = model.reg_read(REG_LK0_COUNT);
          check(data >= previous && data <= expected.data,
                $sformatf("LK0_COUNT %0d after %0d, with %0d accepted", data, previous, expected.data));
          previous = data;
        end
        default: check_reg(bank_address(random_below(BANKS), BANK_MAT_BASE + 8'(4 * random_below(32))));
      endcase
    end
    lookup_mode = '{0, 0};
    lookup_ready_pct = '{100, 100};
    drain(4000, "crossing traffic");
    check_counters("at the end", 0);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Assert at a random point inside a cycle, hold for a number of edges of
  // its own clock, and release at another random point.
  task automatic core_reset(int edges = 8);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 0;
    repeat (edges) @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    rst_n = 1;
  endtask

  task automatic mgmt_reset(int edges = 4);
    #(10.0 * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    mgmt_rst_n = 0;
    repeat (edges) @(posedge mgmt_clk);
    #(10.0 * (0.1 + 0.8 * real'(random_below(1000)) / 1000.0));
    mgmt_rst_n = 1;
  endtask

  // an ID read started in the first management cycle after its reset ends
  task automatic first_access();
    logic [31:0] data;
    read_reg(REG_ID, data);
    check(data == ID_VALUE, $sformatf("first read after a reset gave %h", data));
  endtask

  task automatic traffic_on(key_t pool [$]);
    lookup_pool0 = pool;
    lookup_pool1 = pool;
    lookup_mode = '{2, 2};
    lookup_offer_pct = '{80, 80};
    lookup_ready_pct = '{80, 90};
    status_ready_pct = 80;
  endtask

  task automatic traffic_off();
    lookup_mode = '{0, 0};
    lookup_offer_pct = '{100, 100};
    lookup_ready_pct = '{100, 100};
    status_ready_pct = 100;
    update_queue.delete();
  endtask

  task automatic random_updates(int count, key_t pool [$]);
    for (int i = 0; i < count; i++) begin
      push_update(random_below(3) == 0 ? OP_DELETE : OP_INSERT, pool[random_below(pool.size())], random_payload());
    end
  endtask

  // Write ERR_INJ of a bank (or read ID) and reset one or both domains a
  // number of cycles after the request rose. A write must have happened
  // whole or not at all, and the model then follows what the design shows.
  // The check read starts in the first management cycle after the reset.
  task automatic reset_in_transfer(bit core, bit management, int delay, bit write);
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old_data;
    bit error;
    bit aborted;
    int bank;
    register_read_t expected;

    if ($test$plusargs("verbose")) begin
      $display("%0t: reset in transfer: core %0d management %0d delay %0d write %0d", $time, core, management, delay,
               write);
    end
    bank = random_below(BANKS);
    expected = model.reg_read(bank_address(bank, BANK_ERR_INJ));
    old_data = expected.data;
    value = $urandom() & 32'h0003_ff7f;
    if (value == old_data) begin
      value = value ^ 32'h1;
    end

    fork
      begin
        if (write) begin
          u_reg.access(1, bank_address(bank, BANK_ERR_INJ), value, data, error, aborted);
        end else begin
          u_reg.access(0, REG_ID, '0, data, error, aborted);
          if (!aborted) begin
            check(data == ID_VALUE && !error, $sformatf("ID read across a reset gave %h err %0d", data, error));
          end
        end
        check(management || !aborted, "a register access was lost in a core reset");
      end
      begin
        @(posedge reg_req);
        if (core) begin
          repeat (delay) @(posedge clk);
        end else begin
          repeat (delay) @(posedge mgmt_clk);
        end
        fork
          if (core) begin
            core_reset();
          end
          if (management) begin
            mgmt_reset();
          end
        join
      end
    join

    read_reg(bank_address(bank, BANK_ERR_INJ), data);
    if (write) begin
      // a core reset returns the register to 0 if it came after the write
      check(data == value || data == (core ? 32'h0 : old_data),
            $sformatf("ERR_INJ %h after a reset %0d cycles into its write of %h (before %h)", data, delay, value,
                      old_data));
      if (data == value) begin
        void'(model.reg_write(bank_address(bank, BANK_ERR_INJ), value));
      end
    end else begin
      expected = model.reg_read(bank_address(bank, BANK_ERR_INJ));
      check(data == expected.data, $sformatf("ERR_INJ %h after a reset in a read, expected %h", data, expected.data));
    end
  endtask

  // mgmt_clk edges since time 0, and their count at the last rise of reg_ack
  longint mgmt_edges = 0;
  longint ack_edge = 0;

  always @(posedge mgmt_clk) begin
    mgmt_edges++;
  end

  always @(posedge reg_ack) begin
    ack_edge = mgmt_edges;
  end

  // Five lookups on port 0 after a core reset, then a read of LK0_COUNT (5)
  // with a core reset of minimum length falling delay ns after reg_req rose.
  // The read must be acknowledged and return 5 or 0. The value from after the
  // reset can only reach reg_rdata with an acknowledge that the core raised
  // after the reset, which needs three mgmt_clk edges to come out as reg_ack.
  // A 0 with an earlier reg_ack was taken from response registers that the
  // core reloaded after it had acknowledged the read.
  task automatic read_across_reset(real delay, ref int old_reads, ref int new_reads);
    logic [31:0] data;
    bit error;
    bit aborted;
    longint risen_edge;
    register_read_t expected;

    repeat (5) begin
      push_lookup(0, random_key());
    end
    drain(2000, "lookups before the read");
    expected = model.reg_read(REG_LK0_COUNT);
    check(expected.data == 32'd5, $sformatf("construction: LK0_COUNT %0d before the read", expected.data));

    fork
      u_reg.access(0, REG_LK0_COUNT, '0, data, error, aborted);
      begin
        @(posedge reg_req);
        #(delay);
        rst_n = 0;
        #(8.0 * period_ns);
        rst_n = 1;
        risen_edge = mgmt_edges;
      end
    join

    check(!aborted && !error, $sformatf("read of LK0_COUNT across a core reset %0.3f ns after reg_req: aborted %0d err %0d",
                                        delay, aborted, error));
    if (data == 32'd5) begin
      old_reads++;
    end else if (data == 32'd0) begin
      new_reads++;
      check(ack_edge - risen_edge >= 3,
            $sformatf("LK0_COUNT read 0 with reg_ack at mgmt_clk edge %0d after rst_n rose (rst_n fell %0.3f ns after reg_req): the read data changed after the acknowledge",
                      ack_edge - risen_edge, delay));
    end else begin
      fail($sformatf("LK0_COUNT read %h across a core reset %0.3f ns after reg_req, neither 5 nor 0", data, delay));
    end
    wait_ports_ready();
  endtask

  // The reset falls at every eighth of a clk cycle across a 30 ns window that
  // holds the core's acknowledge and the two mgmt_clk edges after it. The
  // acknowledge lies 20 to 30 ns before the edge that raises reg_ack, which an
  // undisturbed read shows.
  task automatic reset_sweep_across_read();
    logic [31:0] data;
    real requested;
    real acknowledged;
    real start;
    int old_reads;
    int new_reads;

    fork
      read_reg(REG_ID, data);
      begin
        @(posedge reg_req);
        requested = $realtime;
        @(posedge reg_ack);
        acknowledged = $realtime;
      end
    join
    start = acknowledged - requested - 30.0;

    core_reset();
    wait_ports_ready();
    old_reads = 0;
    new_reads = 0;
    for (int step = 0; step <= 240; step++) begin
      read_across_reset(start + 0.125 * real'(step), old_reads, new_reads);
    end
    $display("LK0_COUNT read across a core reset falling %0.3f to %0.3f ns after reg_req: %0d reads gave 5, %0d gave 0",
             start, start + 30.0, old_reads, new_reads);
    check(old_reads > 0 && new_reads > 0, "bench: the reset sweep did not cross the acknowledge");
  endtask

  task automatic test_resets();
    key_t pool [$];
    longint requested;
    int core_span;
    int mgmt_span;
    logic [31:0] data;

    watchdog_cycles = 300000;

    // both resets at their minimum length from a random start state; the
    // ports are offered work from the first cycle
    push_lookup(0, random_key());
    push_lookup(1, random_key());
    push_update(OP_INSERT, fresh_key(), random_payload());
    fork
      begin
        rst_n = 0;
        repeat (8) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
      end
      begin
        mgmt_rst_n = 0;
        repeat (4) @(posedge mgmt_clk);
        #3.0;
        mgmt_rst_n = 1;
        first_access();
      end
    join
    wait_ports_ready();
    learn_depth();
    drain(2000, "first work after power-up");

    for (int i = 0; i < 200; i++) begin
      pool.push_back(fresh_key());
    end
    random_updates(120, pool);
    drain(20000, "set-up");

    // length of a register transfer in each clock
    requested = cycle;
    read_reg(REG_ID, data);
    core_span = int'(cycle - requested);
    mgmt_span = core_span / 10 + 2;
    $display("a register read takes %0d clk cycles", core_span);

    // core reset, management reset and both, in mid-traffic with register
    // reads running
    for (int round = 0; round < 3; round++) begin
      traffic_on(pool);
      random_updates(30, pool);
      register_traffic = 1;
      fork
        register_reader();
      join_none
      clk_cycles(150 + random_below(150));
      case (round)
        0: core_reset();
        1: mgmt_reset();
        default: begin
          fork
            core_reset();
            mgmt_reset();
          join
        end
      endcase
      if (round != 1) begin
        // the offered lookups and updates wait through the clear
        wait_ports_ready();
      end
      clk_cycles(150);
      register_traffic = 0;
      traffic_off();
      drain(20000, "traffic after a reset");
      while (u_reg.busy) begin
        @(posedge mgmt_clk);
      end
      first_access();
      check_counters($sformatf("after reset round %0d", round), round);
    end

    // a core reset returns CTRL, STATUS and the matrices to their reset values
    write_reg(REG_CTRL, 32'h0);
    expect_ports_closed = 1;
    wait_status(32'h8, 32'h8, 400, "idle");
    write_reg(hash_address(0, 0), $urandom());
    write_reg(hash_address(12, 1), $urandom());
    write_reg(bank_address(3, BANK_MAT_BASE + 8'h18), $urandom());
    write_reg(REG_CTRL, 32'h1);
    check_reg(REG_STATUS, '1, "before the core reset");
    expect_ports_closed = 0;
    core_reset();
    wait_ports_ready();
    check_reg(REG_CTRL, '1, "after the core reset");
    check_reg(REG_STATUS, '1, "after the core reset");
    check_reg(hash_address(0, 0), '1, "after the core reset");
    check_reg(hash_address(12, 1), '1, "after the core reset");
    check_reg(bank_address(3, BANK_MAT_BASE + 8'h18), '1, "after the core reset");
    random_updates(40, pool);
    lookup_list(pool, 1);
    drain(20000, "traffic on the reset matrix");

    // every cycle of a register transfer
    for (int delay = 0; delay <= core_span + 2; delay++) begin
      reset_in_transfer(1, 0, delay, delay % 4 != 3);
    end
    for (int delay = 0; delay <= mgmt_span; delay++) begin
      reset_in_transfer(0, 1, delay, 1);
      reset_in_transfer(0, 1, delay, 0);
      reset_in_transfer(1, 1, delay, 1);
    end
    wait_ports_ready();

    // Scan test mode bypasses the reset synchronizers; with scan_en low the
    // design works as before, and both resets still act.
    rst_n = 0;
    mgmt_rst_n = 0;
    clk_cycles(8);
    test_mode = 1;
    @(negedge clk);
    rst_n = 1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    first_access();
    wait_ports_ready();
    random_updates(40, pool);
    lookup_list(pool, 1);
    drain(20000, "traffic in test mode");
    traffic_on(pool);
    random_updates(30, pool);
    clk_cycles(200);
    fork
      core_reset();
      mgmt_reset();
    join
    first_access();
    wait_ports_ready();
    clk_cycles(100);
    traffic_off();
    drain(20000, "traffic after a reset in test mode");
    check_counters("in test mode", 2);
    rst_n = 0;
    mgmt_rst_n = 0;
    clk_cycles(8);
    test_mode = 0;
    @(negedge clk);
    rst_n = 1;
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    wait_ports_ready();

    // a core reset with lookups stuck behind held response ports
    lookup_stall = '{1, 1};
    foreach (pool[i]) begin
      if (i < 40) begin
        push_lookup(i % 2, pool[i]);
      end
    end
    clk_cycles(100);
    core_reset();
    lookup_stall = '{0, 0};
    wait_ports_ready();
    random_updates(20, pool);
    lookup_list(pool, 1);
    drain(4000, "after a reset with held responses");
    check_counters("after a reset with held responses");

    // a read whose acknowledge meets a core reset of minimum length
    reset_sweep_across_read();
    check_counters("at the end");
  endtask

  // ---------------------------------------------------------------------------
  // Power-up from a random state

  // A write whose request is cut off by a management reset before the core can
  // have sampled it is not performed and gets no reg_ack. The reset falls a
  // tenth of a clk cycle after the mgmt_clk edge that first samples reg_req, so
  // no clk edge lies between the two, and it is held for its minimum of four
  // mgmt_clk cycles. The watch for reg_ack runs through the reset and the 12
  // mgmt_clk cycles in which an access would have completed.
  task automatic reset_before_crossing();
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] old_data;
    logic [31:0] data;
    bit error;
    bit aborted;
    int acks;
    longint sampled_cycle;
    register_read_t expected;

    address = bank_address(random_below(BANKS), BANK_ERR_INJ);
    expected = model.reg_read(address);
    old_data = expected.data;
    value = $urandom() & 32'h0003_ff7f;
    if (value == old_data) begin
      value = value ^ 32'h1;
    end

    // let the last access's handshake return
    mgmt_cycles(12);

    acks = 0;
    fork
      u_reg.access(1, address, value, data, error, aborted);
      begin
        @(posedge reg_req);
        @(posedge mgmt_clk);
        sampled_cycle = cycle;
        #(period_ns * 0.1);
        mgmt_rst_n = 0;
        check(cycle == sampled_cycle, "the management reset fell after a clk edge that could sample the request");
        #40.0;
        mgmt_rst_n = 1;
      end
      begin
        @(posedge reg_req);
        @(posedge mgmt_clk);
        repeat (16) begin
          @(posedge mgmt_clk);
          if (reg_ack) begin
            acks++;
          end
        end
      end
    join

    check(aborted && acks == 0, $sformatf("write of %h to 0x%04h cut off by a management reset got %0d reg_ack",
                                          value, address, acks));
    read_reg(address, data);
    check(data == old_data, $sformatf("0x%04h reads %h after a management reset cut off its write of %h, expected %h",
                                      address, data, value, old_data));
  endtask

  // Both resets start at power-up with their minimum lengths, so the core leaves
  // its reset about 16 cycles before the management side takes its own at the
  // third mgmt_clk edge. No access has been made, so every register of the top
  // and of every bank must read its reset value, and the banks must then work
  // on the reset matrices.
  task automatic test_power_up();
    key_t keys [$];

    fork
      begin
        rst_n = 0;
        repeat (8) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
      end
      begin
        mgmt_rst_n = 0;
        repeat (4) @(posedge mgmt_clk);
        #3.0;
        mgmt_rst_n = 1;
      end
    join
    wait_ports_ready();
    learn_depth();

    // top registers
    check_reg(REG_ID, '1, "after power-up");
    check_reg(REG_CTRL, '1, "after power-up");
    check_reg(REG_STATUS, '1, "after power-up");
    check_reg(REG_CONFIG, '1, "after power-up");
    for (int r = 0; r < HASH_ROWS; r++) begin
      check_reg(hash_address(r, 0), '1, "after power-up");
      check_reg(hash_address(r, 1), '1, "after power-up");
    end

    // bank registers and matrix copies
    check_counters("after power-up");
    for (int b = 0; b < BANKS; b++) begin
      check_reg(bank_address(b, BANK_STATUS), '1, "after power-up");
      check_reg(bank_address(b, BANK_ERR_INJ), '1, "after power-up");
      check_reg(bank_address(b, BANK_HL_STATUS), '1, "after power-up");
      for (int i = 0; i < BANK_MATRIX_ROWS; i++) begin
        check_reg(bank_address(b, BANK_MAT_BASE + 8'(8 * i)), '1, "after power-up");
        check_reg(bank_address(b, BANK_MAT_BASE + 8'(8 * i + 4)), '1, "after power-up");
      end
    end

    // a few entries in every bank
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        keys.push_back(fresh_key_in_bank(b));
        push_update(OP_INSERT, keys[$], random_payload());
      end
    end
    drain(20000, "inserts after power-up");
    lookup_list(keys, 1);
    drain(20000, "lookups after power-up");

    // a write that a management reset cuts off before it crosses
    reset_before_crossing();
  endtask

  // ---------------------------------------------------------------------------
  // Firmware clear with statuses held at the update port

  // Inserts offered with upd_sts_ready low, until the port has taken them all
  // or has stayed closed for 200 cycles
  task automatic offer_with_statuses_held(key_t keys [$], output int taken, output longint first_taken,
                                          output longint last_taken);
    int closed;
    int count_before;
    count_before = command_count;
    status_stall = 1;
    foreach (keys[i]) begin
      push_update(OP_INSERT, keys[i], random_payload());
    end
    closed = 0;
    while ((update_queue.size() > 0 || upd_cmd_valid) && closed < 200) begin
      @(posedge clk);
      closed = upd_cmd_ready ? 0 : closed + 1;
    end
    taken = command_count - count_before;
    first_taken = taken > 0 ? update_expected[update_expected.size() - taken].accepted : 0;
    last_taken = taken > 0 ? update_expected[update_expected.size() - 1].accepted : 0;
  endtask

  // The clear waits only for the banks to produce the statuses of the
  // commands taken, so it ends while those statuses still wait at upd_sts.
  // They leave afterwards in command order, with the results from the table
  // before the clear. Commands that the port had not taken wait through the
  // clear and act on the empty table.
  task automatic clear_with_statuses_held(key_t keys [$], int expected_taken, bit consecutive, string what);
    int taken;
    int held;
    longint first_taken;
    longint last_taken;
    longint asked;
    logic [31:0] data;

    offer_with_statuses_held(keys, taken, first_taken, last_taken);
    check(taken == expected_taken, $sformatf("%s: %0d of %0d inserts taken with upd_sts_ready low, expected %0d", what,
                                             taken, keys.size(), expected_taken));
    if (consecutive) begin
      check(last_taken - first_taken == longint'(taken - 1),
            $sformatf("bench timing: %0d inserts taken over %0d cycles, not at consecutive edges", taken,
                      last_taken - first_taken + 1));
    end
    for (int i = update_expected.size() - taken; i < update_expected.size(); i++) begin
      check(update_expected[i].status[3:0] == RES_INSERTED, $sformatf("construction %s: model gives %s", what,
                                                                      status_text(update_expected[i].status)));
    end
    clk_cycles(100);
    held = update_expected.size();

    // STATUS read back to back from the write until the clear bits drop
    write_reg(REG_CTRL, 32'h3);
    asked = cycle;
    do begin
      read_reg(REG_STATUS, data);
    end while (data[STATUS_CLEAR_BUSY] && cycle - asked < 1000);
    check(!data[STATUS_CLEAR_BUSY] && !data[STATUS_CLEAR_NEEDED],
          $sformatf("%s: STATUS %h %0d cycles after CTRL = 3, with %0d statuses waiting at upd_sts", what, data,
                    cycle - asked, held));
    $display("%s: %0d inserts taken, STATUS %h %0d cycles after CTRL = 3, %0d statuses waiting", what, taken, data,
             cycle - asked, update_expected.size());
    check(update_expected.size() == held && upd_sts_valid, $sformatf("%s: a status left while upd_sts_ready was low",
                                                                      what));
    if (!data[STATUS_CLEAR_BUSY]) begin
      check_reg(REG_STATUS, '1, what);
      check(lk_req_ready == 2'b11, $sformatf("%s: lookup ports not ready after the clear", what));
    end

    status_stall = 0;
    drain(20000, what);
    lookup_list(keys);
    drain(4000, what);
  endtask

  // ---------------------------------------------------------------------------
  // Backpressure and the order of a delete against buffered answers

  task automatic test_backpressure();
    logic [31:0] data;
    int depth;
    int closed;
    int accepted;
    longint answered;
    key_t key;
    key_t keys [$];

    power_up();

    // Firmware clears with statuses held: three inserts of one bank taken at
    // consecutive edges, ten of one bank, and twenty to every bank, of which
    // the port takes 16 before it closes
    for (int i = 0; i < 3; i++) begin
      keys.push_back(fresh_key_in_bank(7));
    end
    clear_with_statuses_held(keys, 3, 1, "clear with three statuses of bank 7 held");
    keys.delete();
    for (int i = 0; i < 10; i++) begin
      keys.push_back(fresh_key_in_bank(2));
    end
    clear_with_statuses_held(keys, 10, 0, "clear with ten statuses of bank 2 held");
    keys.delete();
    for (int i = 0; i < 20; i++) begin
      keys.push_back(fresh_key_in_bank(i % BANKS));
    end
    clear_with_statuses_held(keys, 16, 0, "clear with statuses of every bank held");

    fill_random(600);
    keys = present_keys;
    read_reg(REG_CONFIG, data);
    depth = int'(data[4:0]);
    check(depth >= 14 && depth <= 24, $sformatf("CONFIG ROB_DEPTH %0d outside 14..24", depth));

    // port 0 held: its buffer fills and ready falls, port 1 goes on
    key = keys[0];
    lookup_stall[0] = 1;
    for (int i = 0; i < 40; i++) begin
      push_lookup(0, i % 4 == 0 ? key : keys[1 + random_below(keys.size() - 1)]);
    end
    lookup_pool1.delete();
    foreach (keys[i]) begin
      if (i > 0) begin
        lookup_pool1.push_back(keys[i]);
      end
    end
    lookup_mode[1] = 2;
    closed = 0;
    for (int i = 0; i < 400 && closed < 50; i++) begin
      @(posedge clk);
      closed = lk_req_ready[0] ? 0 : closed + 1;
    end
    accepted = expected_size(0);
    $display("port 0 stalled: %0d lookups accepted before lk0_req_ready fell", accepted);
    check(closed >= 50, "lk0_req_ready did not fall with its responses held");
    check(accepted >= depth && accepted <= depth + 2,
          $sformatf("%0d lookups accepted by a stalled port with %0d buffer entries", accepted, depth));
    answered = answered_lookups[1];
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      check(!lk_req_ready[0], "lk0_req_ready rose while its responses were held");
    end
    check(answered_lookups[1] - answered > 250,
          $sformatf("port 1 answered %0d lookups in 300 cycles while port 0 was held", answered_lookups[1] - answered));

    // delete the key while port 0 holds answers for it
    push_update(OP_DELETE, key, '0);
    wait_taken();
    check(last_expected_status() == make_status(RES_DELETED, 0, bank_of(key), 0), "construction: delete");
    wait_updates();
    lookup_mode[1] = 0;
    push_lookup(1, key);
    push_lookup(1, key);
    clk_cycles(100);
    check(!lk_req_ready[0], "lk0_req_ready rose while its responses were held");
    lookup_stall[0] = 0;
    push_lookup(0, key);
    push_lookup(0, key);
    drain(4000, "after the delete");

    // status port held: the command queue fills and ready falls
    status_stall = 1;
    for (int i = 0; i < 64; i++) begin
      push_update(OP_INSERT, fresh_key(), random_payload());
    end
    closed = 0;
    for (int i = 0; i < 2000 && closed < 100; i++) begin
      @(posedge clk);
      closed = upd_cmd_ready ? 0 : closed + 1;
    end
    $display("status port stalled: %0d commands accepted before upd_cmd_ready fell", update_expected.size());
    check(closed >= 100, "upd_cmd_ready did not fall with statuses held");
    status_stall = 0;
    drain(20000, "after the status stall");

    // random stalls on every response port, with updates
    keys = present_keys;
    traffic_on(keys);
    lookup_ready_pct = '{30, 50};
    status_ready_pct = 25;
    for (int i = 0; i < 150; i++) begin
      push_update(random_below(2) == 0 ? OP_DELETE : OP_INSERT, keys[random_below(keys.size())],
                  random_payload());
      clk_cycles(random_below(20));
    end
    clk_cycles(500);
    traffic_off();
    drain(20000, "random stalls");

    test_twin_release();
    check_counters("after backpressure");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after backpressure");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Two banks that reopen in one cycle in front of full reorder buffers

  // Returns a quarter cycle after the edge at which the cycle count reaches
  // target, so that a command pushed now is offered at the next falling edge
  // and taken in cycle target + 1.
  task automatic wait_cycle(longint target);
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
    end while (cycle < target);
  endtask

  // Cycles from the acceptance of an insert to the first response of a lookup
  // to its bank taken eight cycles later, which waits for the update's hold.
  task automatic stall_span(key_t command_key, key_t lookup_key, output int span);
    longint accepted;
    traces[0] = new();
    traces[1] = new();
    trace_on = 1;
    push_update(OP_INSERT, command_key, random_payload());
    wait_taken();
    accepted = update_expected[update_expected.size() - 1].accepted;
    wait_cycle(accepted + 7);
    push_lookup(0, lookup_key);
    drain(4000, "stall measurement");
    trace_on = 0;
    span = int'(traces[0].answered[0] - accepted);
    traces[0] = new();
    traces[1] = new();
  endtask

  // present keys of one bank, or of every bank but two
  function automatic void keys_of_banks(int first, int second, bit member, ref key_t keys [$]);
    int bank;
    keys.delete();
    foreach (present_keys[i]) begin
      bank = bank_of(present_keys[i]);
      if ((bank == first || bank == second) == member) begin
        keys.push_back(present_keys[i]);
      end
    end
  endfunction

  // Both ports fill their buffers while two banks are held by updates that
  // end in the same cycle. Each buffer starts at entry head; its oldest lookup
  // waits on the shared bank, its second and its last on the other bank, and
  // the lookups between them pass. When the banks reopen, both ports want the
  // shared bank, and the port that gives way must issue its second lookup
  // and not its last. The long update is a 32-move insert on the shared
  // bank, and the short one a chain of moves on the other bank, taken offset
  // cycles later.
  task automatic twin_release(int shared, int other, int head, int parity, key_t long_key, int moves, int offset);
    key_t chain [$];
    key_t shared_keys [$];
    key_t other_keys [$];
    key_t fillers [$];
    longint long_accepted;
    longint short_accepted;
    int depth;

    depth = model.rob_depth;
    chain_setup(other, moves, chain);
    keys_of_banks(shared, shared, 1, shared_keys);
    keys_of_banks(other, other, 1, other_keys);
    keys_of_banks(shared, other, 0, fillers);

    for (int p = 0; p < 2; p++) begin
      repeat ((head - int'(lookups_since_reset[p] % depth) + depth) % depth) begin
        push_lookup(p, fillers[random_below(fillers.size())]);
      end
    end
    drain(4000, "buffer alignment");

    wait_cycle(cycle + 1);
    if (cycle % 2 != parity) begin
      wait_cycle(cycle + 1);
    end
    push_update(OP_INSERT, long_key, random_payload());
    wait_taken();
    long_accepted = update_expected[update_expected.size() - 1].accepted;
    check(last_expected_status() == make_status(RES_FAIL_MOVES, MOVE_LIMIT, shared, 0), "construction: long insert");
    wait_cycle(long_accepted + offset - 1);
    push_update(OP_INSERT, chain[$], random_payload());
    wait_taken();
    short_accepted = update_expected[update_expected.size() - 1].accepted;
    check(last_expected_status() == make_status(RES_INSERTED, moves, other, 0),
          $sformatf("construction: chain of %0d moves", moves));
    check(short_accepted == long_accepted + offset, $sformatf("bench timing: short insert taken %0d cycles after the long one, not %0d",
                                                           short_accepted - long_accepted, offset));

    wait_cycle(short_accepted + 7);
    for (int p = 0; p < 2; p++) begin
      push_lookup(p, shared_keys[random_below(shared_keys.size())]);
      push_lookup(p, other_keys[random_below(other_keys.size())]);
      repeat (depth - 3) begin
        push_lookup(p, fillers[random_below(fillers.size())]);
      end
      push_lookup(p, other_keys[random_below(other_keys.size())]);
    end
    drain(4000, "twin release");
  endtask

  task automatic test_twin_release();
    int cycle_x [BANKS];
    int cycle_y [BANKS];
    int span_long;
    int span_short;
    int moves;
    key_t chain [$];
    key_t keys [$];

    // a bucket pair that cycles in every bank
    for (int b = 0; b < BANKS; b++) begin
      cycle_x[b] = empty_bucket(b, 0);
      cycle_y[b] = empty_bucket(b, 1);
      for (int i = 0; i < 4; i++) begin
        push_update(OP_INSERT, key_at(b, cycle_x[b], cycle_y[b]), random_payload());
      end
    end
    drain(20000, "cycles in every bank");

    // how far apart the two inserts must be taken so that their holds end together
    keys_of_banks(0, 0, 1, keys);
    stall_span(key_at(0, cycle_x[0], cycle_y[0]), keys[0], span_long);

    // The short hold must outlast the filling of both buffers, so the chain
    // grows from three moves until it does. Eight moves already hold a bank
    // well past the deepest buffer, so the search stops there.
    moves = 2;
    do begin
      moves++;
      chain.delete();
      chain_setup(4, moves, chain);
      keys_of_banks(4, 4, 1, keys);
      stall_span(chain[$], keys[0], span_short);
      $display("lookup held by a 32-move insert: response %0d cycles after the insert, by %0d moves: %0d", span_long,
               moves, span_short);
    end while (span_short - 12 <= 8 + model.rob_depth && moves < 8);
    check(span_short - 12 > 8 + model.rob_depth,
          $sformatf("bench: the chain of %0d moves is too short to fill the buffers", moves));

    // every bank shared once with each priority phase, the buffer start moving with it
    for (int shared = 0; shared < BANKS; shared++) begin
      for (int parity = 0; parity < 2; parity++) begin
        twin_release(shared, (shared + 4) % BANKS, (shared + 9) % model.rob_depth, parity,
                     key_at(shared, cycle_x[shared], cycle_y[shared]), moves, span_long - span_short);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic against the model

  task automatic test_random();
    key_t universe [$];
    key_t dense [$];
    key_t key;
    int bank;
    int buckets0 [6];
    int buckets1 [6];
    int choice;
    logic [1:0] opcode;

    watchdog_cycles = 300000;
    power_up();
    fill_random(1000);
    universe = present_keys;
    for (int i = 0; i < 300; i++) begin
      universe.push_back(fresh_key());
    end

    // keys crowded onto six buckets of each table in one bank, so that moves,
    // failures, homeless entries and a full log all happen under traffic
    bank = random_below(BANKS);
    foreach (buckets0[i]) begin
      buckets0[i] = empty_bucket(bank, 0);
      buckets1[i] = empty_bucket(bank, 1);
    end
    for (int i = 0; i < 48; i++) begin
      key = key_at(bank, buckets0[random_below(6)], buckets1[random_below(6)]);
      dense.push_back(key);
      universe.push_back(key);
    end
    $display("crowded bank %0d", bank);

    for (int phase = 0; phase < 10; phase++) begin
      lookup_pool0 = universe;
      lookup_pool1 = phase % 2 == 0 ? dense : universe;
      lookup_mode = '{2, 2};
      lookup_offer_pct = '{50 + random_below(51), 50 + random_below(51)};
      lookup_ready_pct = '{40 + random_below(61), 40 + random_below(61)};
      update_offer_pct = 50 + random_below(51);
      status_ready_pct = 40 + random_below(61);
      for (int i = 0; i < 120; i++) begin
        choice = random_below(100);
        key = choice < 50 ? dense[random_below(dense.size())] : universe[random_below(universe.size())];
        if (choice % 20 == 0) begin
          opcode = random_below(2) == 0 ? 2'b00 : 2'b11;
        end else begin
          opcode = random_below(5) < 3 ? OP_INSERT : OP_DELETE;
        end
        push_update(opcode, key, random_payload());
        clk_cycles(random_below(12));
      end
      if (phase % 3 == 2) begin
        lookup_stall = '{1, 0};
        clk_cycles(100);
        lookup_stall = '{0, 0};
      end
      clk_cycles(300);
    end
    traffic_off();
    update_offer_pct = 100;
    drain(40000, "random traffic");
    $display("statuses: inserted %0d updated %0d deleted %0d not found %0d moves-failed %0d log-full %0d no-victim %0d bad %0d",
             status_results[0], status_results[1], status_results[2], status_results[3], status_results[4],
             status_results[5], status_results[6], status_results[7]);
    check(status_results[RES_FAIL_MOVES] + status_results[RES_FAIL_LOG_FULL] > 0, "no failing insert in the crowded bank");
    check_counters("after random traffic");
    for (int b = 0; b < BANKS; b++) begin
      check_log(b, "after random traffic");
    end
  endtask
