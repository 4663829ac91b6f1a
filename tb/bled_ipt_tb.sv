// Bled-IPT self-checking top-level testbench

module bled_ipt_tb;

  import ipt_pkg::*;
  import ipt_tb_pkg::*;
  import ipt_reference::*;

  localparam int CLEAR_ROWS = 256;
  localparam logic [REQ_W-1:0] NO_TAG = '0;

  // clocks and resets
  real period_ns = 1.0;
  logic clk = 0;
  logic mgmt_clk = 0;
  // The resets start high and each run drives them low at time 0. A reset that
  // is low from the start has no falling edge, and the synchronizers would keep
  // their random start state until the first clock edge.
  logic rst_n = 1;
  logic mgmt_rst_n = 1;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      check(period_ns > 0.0, "period_ns must be positive");
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The management clock is asynchronous to clk. The odd offset keeps its
  // edges away from every clk edge.
  initial begin
    #3.7;
    forever begin
      #5.0 mgmt_clk = ~mgmt_clk;
    end
  end

  // ports
  logic [1:0] lk_req_valid = '0;
  wire [1:0] lk_req_ready;
  logic [REQ_W-1:0] lk_req_data [2];
  wire [1:0] lk_rsp_valid;
  logic [1:0] lk_rsp_ready = '0;
  wire [RSP_W-1:0] lk_rsp_data [2];

  logic upd_cmd_valid = 0;
  wire upd_cmd_ready;
  logic [CMD_W-1:0] upd_cmd_data = '0;
  wire upd_sts_valid;
  logic upd_sts_ready = 0;
  wire [STS_W-1:0] upd_sts_data;

  wire reg_req;
  wire reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  wire reg_ack;
  wire reg_err;
  wire [31:0] reg_rdata;

  wire [PASS_W-1:0] pt_in_data;
  wire [PASS_W-1:0] pt_out_data;
  logic pass_check = 0;

  initial begin
    lk_req_data[0] = '0;
    lk_req_data[1] = '0;
  end

  bled_ipt dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mgmt_clk     (mgmt_clk),
    .mgmt_rst_n   (mgmt_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .lk0_req_valid(lk_req_valid[0]),
    .lk0_req_ready(lk_req_ready[0]),
    .lk0_req_data (lk_req_data[0]),
    .lk0_rsp_valid(lk_rsp_valid[0]),
    .lk0_rsp_ready(lk_rsp_ready[0]),
    .lk0_rsp_data (lk_rsp_data[0]),
    .lk1_req_valid(lk_req_valid[1]),
    .lk1_req_ready(lk_req_ready[1]),
    .lk1_req_data (lk_req_data[1]),
    .lk1_rsp_valid(lk_rsp_valid[1]),
    .lk1_rsp_ready(lk_rsp_ready[1]),
    .lk1_rsp_data (lk_rsp_data[1]),
    .upd_cmd_valid(upd_cmd_valid),
    .upd_cmd_ready(upd_cmd_ready),
    .upd_cmd_data (upd_cmd_data),
    .upd_sts_valid(upd_sts_valid),
    .upd_sts_ready(upd_sts_ready),
    .upd_sts_data (upd_sts_data),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .pt_in_data   (pt_in_data),
    .pt_out_data  (pt_out_data)
  );

  ipt_tb_reg_master u_reg (
    .mgmt_clk  (mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_err   (reg_err),
    .reg_rdata (reg_rdata)
  );

  ipt_tb_passthrough u_pass (
    .clk         (clk),
    .check_enable(pass_check),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard

  // A lookup may return the state of its key at any point between its
  // acceptance and its response, except that an update whose status has
  // already left upd_sts is never undone. Every lookup therefore carries the
  // result after all accepted updates, the result before each update on its
  // key that was still in flight, and at the response the results of updates
  // on its key accepted since.
  class lookup_expect;
    logic [REQ_W-1:0] request;
    int bank;
    longint accepted;
    int command_mark;
    int epoch;
    logic [39:0] allowed [$];
    bit latency_taken;
  endclass

  class command_record;
    int sequence_number;
    int epoch;
    logic [39:0] prior;
    logic [39:0] after;
  endclass

  class key_history;
    command_record records [$];
  endclass

  class update_expect;
    logic [CMD_W-1:0] command;
    logic [STS_W-1:0] status;
    int sequence_number;
    longint accepted;
  endclass

  // acceptance and first-valid cycles of one port, for the scheduler check
  class port_trace;
    longint accepted [$];
    int bank [$];
    longint answered [$];
  endclass

  class register_write;
    logic [15:0] address;
    logic [31:0] data;
    bit error;
  endclass

  ipt_model model;
  key_history history [key_t];
  lookup_expect lookup_expected0 [$];
  lookup_expect lookup_expected1 [$];
  update_expect update_expected [$];
  register_write model_writes [$];
  int command_count = 0;
  int status_count = 0;
  int epoch = 0;

  // top matrix as the bench last wrote it
  logic [KEY_W-1:0] rows [HASH_ROWS];

  // keys believed present, for traffic generation
  key_t present_keys [$];
  int present_index [key_t];

  // statistics
  longint cycle = 0;
  longint accepted_lookups [2] = '{0, 0};
  longint lookups_since_reset [2] = '{0, 0};
  longint answered_lookups [2] = '{0, 0};
  longint accepted_updates = 0;
  int observed_hits [BANKS] = '{default: 0};
  int observed_answers [BANKS] = '{default: 0};
  int ambiguous_lookups = 0;
  int worst_latency = 0;
  int best_latency = 1000;
  int status_results [16] = '{default: 0};
  bit trace_on = 0;
  port_trace traces [2];

  // ---------------------------------------------------------------------------
  // Traffic sources

  int lookup_mode [2] = '{0, 0};           // 0 queue, 1 workload mix, 2 pool
  int lookup_offer_pct [2] = '{100, 100};
  int lookup_ready_pct [2] = '{100, 100};
  bit lookup_stall [2] = '{0, 0};
  key_t lookup_queue0 [$];
  key_t lookup_queue1 [$];
  key_t lookup_pool0 [$];
  key_t lookup_pool1 [$];
  logic [TAG_W-1:0] next_tag [2] = '{16'h0100, 16'h8100};
  bit lookup_taken [2] = '{0, 0};

  logic [CMD_W-1:0] update_queue [$];
  int update_offer_pct = 100;
  int status_ready_pct = 100;
  bit status_stall = 0;
  bit update_taken = 0;

  // reset tracking in clk edges
  int reset_edges = 0;
  int release_edges = 0;
  longint watchdog_cycles = 400000;
  bit reset_acted = 0;
  bit expect_ports_closed = 0;

  // response hold checks
  bit held_valid [2] = '{0, 0};
  logic [RSP_W-1:0] held_data [2];
  bit status_held = 0;
  logic [STS_W-1:0] status_held_data;

  function automatic int expected_size(int port);
    return port == 0 ? lookup_expected0.size() : lookup_expected1.size();
  endfunction

  function automatic void push_lookup(int port, key_t key);
    if (port == 0) begin
      lookup_queue0.push_back(key);
    end else begin
      lookup_queue1.push_back(key);
    end
  endfunction

  function automatic void push_update(logic [1:0] opcode, key_t key, payload_t payload);
    logic [CMD_W-1:0] noise;
    // reserved bits carry noise that the design must ignore
    noise = {$urandom(), $urandom(), $urandom(), $urandom()};
    update_queue.push_back(make_command(opcode, key, payload, noise));
  endfunction

  function automatic key_t next_lookup_key(int port, output bit found);
    found = 1;
    if (port == 0 && lookup_queue0.size() > 0) begin
      return lookup_queue0.pop_front();
    end
    if (port == 1 && lookup_queue1.size() > 0) begin
      return lookup_queue1.pop_front();
    end
    if (lookup_mode[port] == 1) begin
      if (present_keys.size() > 0 && random_below(4) != 0) begin
        return present_keys[random_below(present_keys.size())];
      end
      return random_key();
    end
    if (lookup_mode[port] == 2) begin
      if (port == 0 && lookup_pool0.size() > 0) begin
        return lookup_pool0[random_below(lookup_pool0.size())];
      end
      if (port == 1 && lookup_pool1.size() > 0) begin
        return lookup_pool1[random_below(lookup_pool1.size())];
      end
    end
    found = 0;
    return '0;
  endfunction

  // Inputs change half a cycle away from the sampling edge.
  always @(negedge clk) begin
    bit found;
    key_t key;

    for (int p = 0; p < 2; p++) begin
      if (!lk_req_valid[p] || lookup_taken[p]) begin
        lookup_taken[p] = 0;
        found = 0;
        if (random_below(100) < lookup_offer_pct[p]) begin
          key = next_lookup_key(p, found);
        end
        if (found) begin
          lk_req_valid[p] = 1;
          lk_req_data[p] = {next_tag[p], key};
          next_tag[p] = next_tag[p] + 1;
        end else begin
          lk_req_valid[p] = 0;
          lk_req_data[p] = {$urandom(), $urandom()};
        end
      end
      lk_rsp_ready[p] = !lookup_stall[p] && random_below(100) < lookup_ready_pct[p];
    end

    if (!upd_cmd_valid || update_taken) begin
      update_taken = 0;
      if (update_queue.size() > 0 && random_below(100) < update_offer_pct) begin
        upd_cmd_valid = 1;
        upd_cmd_data = update_queue.pop_front();
      end else begin
        upd_cmd_valid = 0;
        upd_cmd_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
    upd_sts_ready = !status_stall && random_below(100) < status_ready_pct;
  end

  // ---------------------------------------------------------------------------
  // Monitors and checks at the clk edge

  function automatic logic [39:0] peek_key(key_t key);
    logic [RSP_W-1:0] response;
    response = model.peek({NO_TAG[REQ_W-1:KEY_W], key});
    return response[39:0];
  endfunction

  function automatic void note_presence(key_t key, logic [39:0] result);
    bit present;
    int index;
    present = result[39:38] == LK_HIT;
    if (present && !present_index.exists(key)) begin
      present_index[key] = present_keys.size();
      present_keys.push_back(key);
    end else if (!present && present_index.exists(key)) begin
      index = present_index[key];
      present_keys[index] = present_keys[present_keys.size() - 1];
      present_index[present_keys[index]] = index;
      void'(present_keys.pop_back());
      present_index.delete(key);
    end
  endfunction

  function automatic void forget_state();
    lookup_expected0.delete();
    lookup_expected1.delete();
    update_expected.delete();
    status_count = command_count;
    history.delete();
    epoch++;
    present_keys.delete();
    present_index.delete();
    held_valid[0] = 0;
    held_valid[1] = 0;
    status_held = 0;
  endfunction

  // Lookups and updates accepted before a firmware clear keep their
  // expectations; later ones start from the empty table.
  function automatic void table_cleared();
    epoch++;
    present_keys.delete();
    present_index.delete();
  endfunction

  // Core reset as seen from the ports: the model and every expectation return
  // to the reset state.
  function automatic void core_reset_taken();
    forget_state();
    for (int b = 0; b < BANKS; b++) begin
      observed_hits[b] = 0;
      observed_answers[b] = 0;
    end
    lookups_since_reset[0] = 0;
    lookups_since_reset[1] = 0;
    model.reset();
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = RESET_MATRIX[r];
    end
  endfunction

  // Firmware clear or any write whose side effects the model must take in
  // clk order.
  function automatic void apply_model_writes();
    register_write write;
    bit error;
    while (model_writes.size() > 0) begin
      write = model_writes.pop_front();
      if ({write.address[15:2], 2'b00} == REG_CTRL && write.data[CTRL_CLEAR]) begin
        table_cleared();
      end
      error = model.reg_write(write.address, write.data);
      check(error == write.error, $sformatf("reg_err %0d on write of 0x%04h, expected %0d", write.error,
                                            write.address, error));
    end
  endfunction

  function automatic void take_lookup_response(int port);
    lookup_expect expected;
    logic [RSP_W-1:0] response;
    logic [39:0] result;
    key_t key;
    bit matched;
    int latency;
    string allowed_text;
    key_history records;

    response = lk_rsp_data[port];
    if (expected_size(port) == 0) begin
      fail($sformatf("lk%0d_rsp_valid with no lookup outstanding (data %h)", port, response));
      return;
    end
    expected = port == 0 ? lookup_expected0[0] : lookup_expected1[0];

    if (!expected.latency_taken) begin
      expected.latency_taken = 1;
      if (trace_on) begin
        traces[port].answered.push_back(cycle);
      end
      latency = int'(cycle - expected.accepted);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency < best_latency) begin
        best_latency = latency;
      end
    end
    if (!lk_rsp_ready[port]) begin
      return;
    end

    if (port == 0) begin
      void'(lookup_expected0.pop_front());
    end else begin
      void'(lookup_expected1.pop_front());
    end
    answered_lookups[port]++;

    key = expected.request[KEY_W-1:0];
    if (history.exists(key)) begin
      records = history[key];
      foreach (records.records[i]) begin
        if (records.records[i].epoch == expected.epoch &&
            records.records[i].sequence_number >= expected.command_mark) begin
          expected.allowed.push_back(records.records[i].after);
        end
      end
    end

    result = response[39:0];
    observed_answers[expected.bank]++;
    if (result[39:38] == LK_HIT) begin
      observed_hits[expected.bank]++;
    end
    for (int i = 1; i < expected.allowed.size(); i++) begin
      if (expected.allowed[i] != expected.allowed[0]) begin
        ambiguous_lookups++;
        break;
      end
    end
    matched = 0;
    allowed_text = "";
    foreach (expected.allowed[i]) begin
      if (result == expected.allowed[i]) begin
        matched = 1;
      end
      allowed_text = {allowed_text, " ", lookup_text(expected.allowed[i])};
    end
    check(response[RSP_TAG_LSB +: TAG_W] == expected.request[REQ_TAG_LSB +: TAG_W],
          $sformatf("lk%0d response tag %h, expected %h (order lost)", port, response[RSP_TAG_LSB +: TAG_W],
                    expected.request[REQ_TAG_LSB +: TAG_W]));
    check(matched, $sformatf("lk%0d lookup of %h accepted at cycle %0d returned %s, expected one of:%s", port, key,
                             expected.accepted, lookup_text(result), allowed_text));
  endfunction

  function automatic void take_lookup_request(int port);
    lookup_expect expected;
    logic [RSP_W-1:0] response;
    key_t key;
    key_history records;

    lookup_taken[port] = 1;
    accepted_lookups[port]++;
    lookups_since_reset[port]++;
    expected = new();
    expected.request = lk_req_data[port];
    expected.accepted = cycle;
    expected.command_mark = command_count;
    expected.epoch = epoch;
    key = expected.request[KEY_W-1:0];
    expected.bank = bank_of(key);
    if (trace_on) begin
      traces[port].accepted.push_back(cycle);
      traces[port].bank.push_back(expected.bank);
    end

    response = model.lookup(port, expected.request);
    expected.allowed.push_back(response[39:0]);
    if (history.exists(key)) begin
      records = history[key];
      foreach (records.records[i]) begin
        if (records.records[i].epoch == epoch && records.records[i].sequence_number >= status_count) begin
          expected.allowed.push_back(records.records[i].prior);
        end
      end
    end
    if (port == 0) begin
      lookup_expected0.push_back(expected);
    end else begin
      lookup_expected1.push_back(expected);
    end
  endfunction

  function automatic void take_update_command();
    update_expect expected;
    command_record record;
    key_t key;
    logic [1:0] opcode;
    payload_t payload;

    update_taken = 1;
    accepted_updates++;
    key = upd_cmd_data[KEY_W-1:0];
    opcode = upd_cmd_data[CMD_OP_LSB +: 2];
    payload = upd_cmd_data[CMD_PAYLOAD_LSB +: PAYLOAD_W];

    record = new();
    record.sequence_number = command_count;
    record.epoch = epoch;
    record.prior = peek_key(key);
    expected = new();
    expected.command = upd_cmd_data;
    expected.status = model.update(opcode, key, payload);
    expected.sequence_number = command_count;
    expected.accepted = cycle;
    record.after = peek_key(key);
    if (!history.exists(key)) begin
      history[key] = new();
    end
    history[key].records.push_back(record);
    update_expected.push_back(expected);
    command_count++;
    note_presence(key, record.after);
  endfunction

  function automatic void take_update_status();
    update_expect expected;
    if (update_expected.size() == 0) begin
      fail($sformatf("upd_sts_valid with no command outstanding (data %h)", upd_sts_data));
      return;
    end
    if (!upd_sts_ready) begin
      return;
    end
    expected = update_expected.pop_front();
    status_count = expected.sequence_number + 1;
    status_results[upd_sts_data[3:0]]++;
    check(upd_sts_data == expected.status,
          $sformatf("update %0d (op %b key %h) status %s, expected %s", expected.sequence_number,
                    expected.command[CMD_OP_LSB +: 2], expected.command[KEY_W-1:0], status_text(upd_sts_data),
                    status_text(expected.status)));
  endfunction

  function automatic void monitor_edge();
    // a response must hold while it waits for ready
    for (int p = 0; p < 2; p++) begin
      if (held_valid[p] && reset_edges < 3) begin
        check(lk_rsp_valid[p] && lk_rsp_data[p] == held_data[p],
              $sformatf("lk%0d response changed or dropped while lk%0d_rsp_ready was low", p, p));
      end
      held_valid[p] = lk_rsp_valid[p] && !lk_rsp_ready[p];
      held_data[p] = lk_rsp_data[p];
    end
    if (status_held && reset_edges < 3) begin
      check(upd_sts_valid && upd_sts_data == status_held_data,
            "update status changed or dropped while upd_sts_ready was low");
    end
    status_held = upd_sts_valid && !upd_sts_ready;
    status_held_data = upd_sts_data;

    // responses, then commands, then lookups, so that a lookup accepted in
    // the edge where a status leaves counts as accepted after that status
    for (int p = 0; p < 2; p++) begin
      if (lk_rsp_valid[p]) begin
        take_lookup_response(p);
      end
    end
    if (upd_sts_valid) begin
      take_update_status();
    end
    if (upd_cmd_valid && upd_cmd_ready) begin
      take_update_command();
    end
    for (int p = 0; p < 2; p++) begin
      if (lk_req_valid[p] && lk_req_ready[p]) begin
        take_lookup_request(p);
      end
    end

    if (reset_edges >= 4) begin
      check(lk_req_ready == 2'b00 && !upd_cmd_ready, "a port is ready during the core reset");
      check(lk_rsp_valid == 2'b00 && !upd_sts_valid, "a response is valid during the core reset");
    end
    if (rst_n && release_edges <= CLEAR_ROWS) begin
      check(lk_req_ready == 2'b00 && !upd_cmd_ready,
            $sformatf("a port is ready %0d cycles after rst_n rose, before the table clear can end", release_edges));
    end
    if (expect_ports_closed) begin
      check(lk_req_ready == 2'b00 && !upd_cmd_ready, "a port is ready while the table is disabled or clearing");
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000000) begin
        release_edges++;
      end
    end

    apply_model_writes();

    // Nothing is judged before the first reset has acted, since the design
    // may start from any state.
    if (reset_acted) begin
      monitor_edge();
    end

    // The reset passes the synchronizer and two plain flops, so it reaches
    // the port logic at the third edge. Work accepted until then is lost.
    if (reset_edges == 3) begin
      core_reset_taken();
      reset_acted = 1;
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      finish_run();
    end
    if (errors >= error_limit) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Common steps

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("lookups accepted %0d/%0d (%0d could see either side of an update), updates %0d, register accesses %0d",
             accepted_lookups[0], accepted_lookups[1], ambiguous_lookups, accepted_updates, u_reg.accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic mgmt_cycles(int count);
    repeat (count) @(posedge mgmt_clk);
  endtask

  // ready on all three ports, with a time limit
  task automatic wait_ports_ready(int limit = 4000);
    int waited;
    waited = 0;
    while (!(lk_req_ready[0] && lk_req_ready[1] && upd_cmd_ready)) begin
      @(posedge clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("ports not ready %0d cycles after the wait began", limit));
        return;
      end
    end
  endtask

  task automatic power_up(int core_cycles = 16, int mgmt_cycles_low = 5);
    rst_n = 0;
    mgmt_rst_n = 0;
    fork
      begin
        clk_cycles(core_cycles);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        mgmt_cycles(mgmt_cycles_low);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1;
      end
    join
    wait_ports_ready();
    learn_depth();
  endtask

  // everything offered has been taken and answered
  task automatic drain(int limit = 200000, string what = "drain");
    int waited;
    waited = 0;
    while (lookup_queue0.size() > 0 || lookup_queue1.size() > 0 || lk_req_valid != 2'b00 ||
           lookup_expected0.size() > 0 || lookup_expected1.size() > 0 || update_queue.size() > 0 ||
           upd_cmd_valid || update_expected.size() > 0 || model_writes.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited >= limit) begin
        fail($sformatf("%s: still outstanding after %0d cycles (lookups %0d/%0d, updates %0d)", what, limit,
                       expected_size(0), expected_size(1), update_expected.size()));
        return;
      end
    end
    // let the last edge's handshakes settle
    @(posedge clk);
  endtask

  task automatic lookup_both(key_t key, int count = 1);
    repeat (count) begin
      push_lookup(0, key);
      push_lookup(1, key);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register access

  task automatic access_reg(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                         output bit error);
    bit aborted;
    u_reg.access(write, address, wdata, rdata, error, aborted);
    check(!aborted, $sformatf("register access to 0x%04h aborted", address));
  endtask

  // The design's write, then the model's at the next clk edge.
  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    register_write write;
    write = new();
    access_reg(1, address, data, rdata, write.error);
    write.address = address;
    write.data = data;
    model_writes.push_back(write);
    while (model_writes.size() > 0) begin
      @(posedge clk);
    end
  endtask

  // Write that the model must not see (the bench sets its expectation itself)
  task automatic write_reg_unmodelled(logic [15:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    access_reg(1, address, data, rdata, error);
    check(error == expect_error, $sformatf("reg_err %0d on write of 0x%04h", error, address));
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    access_reg(0, address, '0, data, error);
    check(error == expect_error, $sformatf("reg_err %0d on read of 0x%04h, expected %0d", error, address,
                                           expect_error));
  endtask

  // read and compare with the model under a mask
  task automatic check_reg(logic [15:0] address, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    bit error;
    register_read_t expected;
    access_reg(0, address, '0, data, error);
    expected = model.reg_read(address);
    check(error == expected.error && (data & mask) == (expected.data & mask),
          $sformatf("%s read of 0x%04h gave %h err %0d, expected %h err %0d (mask %h)", what, address, data, error,
                    expected.data, expected.error, mask));
  endtask

  function automatic logic [15:0] bank_address(int bank, logic [7:0] offset);
    return REG_BANK_BASE + 16'(bank * 256) + 16'(offset);
  endfunction

  function automatic logic [15:0] hash_address(int row, bit high);
    return REG_HASH_BASE + 16'(row * 8) + (high ? 16'd4 : 16'd0);
  endfunction

  // The buffer depth is a parameter of the design, which the bench leaves
  // at its default; CONFIG tells it, and the backpressure run checks it
  // against the lookups that a held port takes.
  task automatic learn_depth();
    logic [31:0] data;
    read_reg(REG_CONFIG, data);
    check(data[4:0] >= 14 && data[4:0] <= 24, $sformatf("CONFIG ROB_DEPTH %0d outside 14..24", data[4:0]));
    model.rob_depth = int'(data[4:0]);
  endtask

  // poll STATUS until the masked bits read as value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit = 400, string what = "");
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      read_reg(REG_STATUS, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never reached %h under mask %h (%s), last %h", value, mask, what, data));
  endtask

  // Every counter agrees with the model, only in a quiet state. A lookup
  // that met an update of its own key may hit or not, so hits are compared
  // with the responses seen.
  task automatic check_counters(string what, int only_bank = -1);
    logic [31:0] data;
    register_read_t expected;
    check_reg(REG_LK0_COUNT, '1, what);
    check_reg(REG_LK1_COUNT, '1, what);
    check_reg(REG_UPD_COUNT, '1, what);
    check_reg(REG_UPD_FAIL_COUNT, '1, what);
    for (int b = 0; b < BANKS; b++) begin
      if (only_bank >= 0 && b != only_bank) begin
        continue;
      end
      check_reg(bank_address(b, BANK_CORR_COUNT), '1, what);
      check_reg(bank_address(b, BANK_UNCORR_COUNT), '1, what);
      read_reg(bank_address(b, BANK_LOOKUP_COUNT), data);
      expected = model.reg_read(bank_address(b, BANK_LOOKUP_COUNT));
      check(data == 32'(observed_answers[b]) && data == expected.data,
            $sformatf("%s: bank %0d LOOKUP_COUNT %0d, %0d answers seen, model %0d", what, b, data, observed_answers[b],
                      expected.data));
      read_reg(bank_address(b, BANK_HIT_COUNT), data);
      check(data == 32'(observed_hits[b]), $sformatf("%s: bank %0d HIT_COUNT %0d, %0d hits seen", what, b, data,
                                                     observed_hits[b]));
    end
  endtask

  // Log occupancy agrees with the model. Which entry a victim takes is the
  // design's choice, so the maps are compared by count.
  task automatic check_log(int bank, string what);
    logic [31:0] data;
    register_read_t expected;
    read_reg(bank_address(bank, BANK_STATUS), data);
    expected = model.reg_read(bank_address(bank, BANK_STATUS));
    check($countones(data[7:0]) == $countones(expected.data[7:0]) &&
          $countones(data[15:8]) == $countones(expected.data[15:8]) && data[7:0] == (data[7:0] & data[15:8]) &&
          data[31:16] == '0,
          $sformatf("%s: bank %0d BANK_STATUS %h, model %h", what, bank, data, expected.data));
  endtask

  // ---------------------------------------------------------------------------
  // Keys

  key_t used_keys [key_t];

  function automatic key_t fresh_key();
    key_t key;
    do begin
      key = random_key();
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic int bank_of(key_t key);
    hash_t where;
    where = model.hash(key);
    return int'(where.bank);
  endfunction

  function automatic key_t fresh_key_in_bank(int bank);
    key_t key;
    do begin
      key = fresh_key();
    end while (bank_of(key) != bank);
    return key;
  endfunction

  // A key with a chosen bank and buckets, found by solving the hash and
  // confirmed with the model's hash.
  function automatic key_t key_at(int bank, int bucket0, int bucket1);
    key_t key;
    hash_t where;
    do begin
      if (!solve_key(rows, hash_target(bank, bucket0, bucket1), key)) begin
        fail($sformatf("no key hashes to bank %0d buckets %0d/%0d", bank, bucket0, bucket1));
        return key;
      end
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    where = model.hash(key);
    check(int'(where.bank) == bank && int'(where.bucket0) == bucket0 && int'(where.bucket1) == bucket1,
          $sformatf("constructed key %h hashes to %0d/%0d/%0d in the model", key, where.bank, where.bucket0,
                    where.bucket1));
    return key;
  endfunction

  function automatic bit bucket_empty(int bank, int table_index, int bucket);
    return model.slot_code(bank, table_index, bucket, 0) == '0 && model.slot_code(bank, table_index, bucket, 1) == '0;
  endfunction

  int taken_buckets [int];

  // an empty bucket that no earlier construction took
  function automatic int empty_bucket(int bank, int table_index);
    int bucket;
    for (int tries = 0; tries < 4096; tries++) begin
      bucket = random_below(BUCKETS);
      if (bucket_empty(bank, table_index, bucket) && !taken_buckets.exists((bank * 2 + table_index) * 256 + bucket)) begin
        taken_buckets[(bank * 2 + table_index) * 256 + bucket] = 1;
        return bucket;
      end
    end
    fail($sformatf("no empty bucket left in bank %0d table %0d", bank, table_index));
    return 0;
  endfunction

  // held in a bucket slot of the model (not in the log)
  function automatic bit in_bucket(key_t key);
    hash_t where;
    ecc_result_t decoded;
    int bucket;
    where = model.hash(key);
    for (int t = 0; t < 2; t++) begin
      bucket = t == 0 ? int'(where.bucket0) : int'(where.bucket1);
      for (int s = 0; s < 2; s++) begin
        decoded = ecc_decode(model.slot_code(int'(where.bank), t, bucket, s));
        if (decoded.outcome != ECC_UNCORRECTABLE && decoded.data[SLOT_VALID] &&
            decoded.data[SLOT_KEY_LSB +: KEY_W] == key) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit homeless(key_t key);
    logic [39:0] result;
    result = peek_key(key);
    return result[39:38] == LK_HIT && !in_bucket(key);
  endfunction

  // expected status of the last accepted command, for construction checks
  function automatic logic [STS_W-1:0] last_expected_status();
    return update_expected.size() > 0 ? update_expected[update_expected.size() - 1].status : '0;
  endfunction

  // both ports look up every key of a list, several times
  task automatic lookup_list(key_t keys [$], int repeats = 1);
    repeat (repeats) begin
      foreach (keys[i]) begin
        lookup_both(keys[i]);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Homeless entries through the bank window

  // Select entry of the design's log, read the snapshot, and point the
  // model's snapshot at its entry holding the same key.
  task automatic select_homeless(int bank, int entry, output key_t key, output payload_t payload, output bit valid);
    logic [31:0] status;
    logic [31:0] data0;
    logic [31:0] data1;
    logic [31:0] data2;
    register_read_t model_data [4];
    bit matched;

    write_reg_unmodelled(bank_address(bank, BANK_HL_SELECT), 32'(entry));
    read_reg(bank_address(bank, BANK_HL_STATUS), status);
    valid = status[0];
    check(status[3:1] == 3'(entry), $sformatf("HL_STATUS entry %0d after selecting %0d", status[3:1], entry));
    read_reg(bank_address(bank, BANK_HL_DATA0), data0);
    read_reg(bank_address(bank, BANK_HL_DATA1), data1);
    read_reg(bank_address(bank, BANK_HL_DATA2), data2);
    key = {data1[15:0], data0};
    payload = {data2[21:0], data1[31:16]};

    matched = 0;
    for (int e = 0; e < LOG_ENTRIES && !matched; e++) begin
      void'(model.reg_write(bank_address(bank, BANK_HL_SELECT), 32'(e)));
      model_data[0] = model.reg_read(bank_address(bank, BANK_HL_STATUS));
      model_data[1] = model.reg_read(bank_address(bank, BANK_HL_DATA0));
      model_data[2] = model.reg_read(bank_address(bank, BANK_HL_DATA1));
      model_data[3] = model.reg_read(bank_address(bank, BANK_HL_DATA2));
      if (model_data[0].data[0] && valid && model_data[1].data == data0 && model_data[2].data == data1 &&
          model_data[3].data == data2) begin
        matched = 1;
      end
    end
    if (valid) begin
      check(matched, $sformatf("snapshot of bank %0d entry %0d (key %h payload %h) is no homeless entry of the model",
                               bank, entry, key, payload));
    end else begin
      // an invalid snapshot in the model too
      void'(model.reg_write(bank_address(bank, BANK_HL_SELECT), 32'(entry)));
      check(homeless_total(bank) == 0 || !matched, "snapshot invalid where the model has a homeless entry");
    end
  endtask

  function automatic int homeless_total(int bank);
    register_read_t status;
    status = model.reg_read(bank_address(bank, BANK_STATUS));
    return $countones(status.data[7:0]);
  endfunction

  task automatic release_expect(int bank, bit refused, string what);
    logic [31:0] status;
    write_reg(bank_address(bank, BANK_HL_RELEASE), 32'h0);
    read_reg(bank_address(bank, BANK_HL_STATUS), status);
    check(status[0] == 0 && status[4] == !refused && status[5] == refused,
          $sformatf("%s: HL_STATUS %h after release, expected %s", what, status, refused ? "refused" : "done"));
    check_reg(bank_address(bank, BANK_HL_STATUS), 32'h31, what);
  endtask

  // first homeless entry in the design's log of a bank, or -1
  task automatic first_homeless(int bank, output int entry);
    logic [31:0] data;
    read_reg(bank_address(bank, BANK_STATUS), data);
    entry = -1;
    for (int e = LOG_ENTRIES - 1; e >= 0; e--) begin
      if (data[e]) begin
        entry = e;
      end
    end
  endtask

  `include "bled_ipt_tb_tests.svh"

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    string test;
    int seed;

    model = new();
    traces[0] = new();
    traces[1] = new();
    for (int r = 0; r < HASH_ROWS; r++) begin
      rows[r] = RESET_MATRIX[r];
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    $display("run %s, clk period %0.3f ns", test, period_ns);

    // pass-through checked in every run once the first data has passed
    fork
      begin
        clk_cycles(3);
        pass_check = 1;
      end
    join_none

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "passthrough": test_passthrough();
      "displacement": test_displacement();
      "ecc": test_ecc();
      "hash": test_hash();
      "registers": test_registers();
      "resets": test_resets();
      "power_up": test_power_up();
      "backpressure": test_backpressure();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
