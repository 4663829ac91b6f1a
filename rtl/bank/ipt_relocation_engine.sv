// Update engine for one insert or delete at a time. It raises hold, waits
// until lookups issued before the hold have passed the table port, reads
// both candidate buckets through the read pipeline, then decides and writes
// one row. A relocation repeats read, decide and write for each move, six
// cycles apart, and keeps the entry in hand in one move-log entry
// throughout.

module ipt_relocation_engine
  import ipt_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  input  logic                                    cmd_valid,
  input  logic [1:0]                              cmd_op,
  input  logic [KEY_W-1:0]                        cmd_key,
  input  logic [PAYLOAD_W-1:0]                    cmd_payload,
  output logic                                    cmd_ready,
  output logic                                    sts_valid,
  output logic [STS_W-1:0]                        sts_data,
  output logic                                    hold,
  input  logic                                    clear_request,
  input  logic                                    clear_running,

  input  logic [BANK_MATRIX_ROWS-1:0][KEY_W-1:0]  matrix,

  output logic [1:0]                              table_select,
  output logic [1:0]                              table_write,
  output logic [1:0][BUCKET_W-1:0]                table_address,
  output logic                                    access_read,
  output logic [1:0]                              access_tables,
  output logic [KEY_W-1:0]                        access_key,
  output logic                                    write_table,
  output logic                                    write_slot,
  output logic [SLOT_DATA_W-1:0]                  write_data,
  output logic [CHECK_W-1:0]                      write_check,

  input  logic                                    result_valid,
  input  logic [3:0]                              result_match,
  input  logic [3:0]                              result_free,
  input  logic [3:0]                              result_uncorrectable,
  input  logic [LOG_ENTRIES-1:0]                  result_log_hit,
  input  logic [3:0][KEY_W+PAYLOAD_W-1:0]         row_entries,

  input  logic [LOG_W-1:0]                        log_free_entry,
  input  logic                                    log_full,
  output logic                                    log_write,
  output logic [LOG_W-1:0]                        log_write_entry,
  output logic                                    log_write_valid,
  output logic                                    log_write_homeless,
  output logic [KEY_W-1:0]                        log_write_key,
  output logic [PAYLOAD_W-1:0]                    log_write_payload,
  output logic                                    log_write_victim,
  output logic [KEY_W-1:0]                        moved_key,
  output logic [PAYLOAD_W-1:0]                    moved_payload,

  output logic                                    active,
  output logic                                    lock,
  output logic [PAYLOAD_W-1:0]                    lock_payload
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    READ,
    WAIT,
    WRITE
  } engine_state_t;

  // whether a step evicts and goes on to another move
  function automatic logic chain_continues(input logic insert, input logic first, input logic table_index,
                                           input logic [MOVES_W-1:0] step_index, input logic [3:0] match,
                                           input logic [3:0] free, input logic [3:0] uncorrectable,
                                           input logic [LOG_ENTRIES-1:0] log_hit, input logic full);
    logic [1:0] table_free;
    logic [1:0] table_uncorrectable;
    table_free = table_index ? free[3:2] : free[1:0];
    table_uncorrectable = table_index ? uncorrectable[3:2] : uncorrectable[1:0];
    if (first) begin
      return insert & ~(|match) & ~(|log_hit) & ~full & ~(|free) & ~(&table_uncorrectable);
    end
    return ~(|table_free) & ~(&table_uncorrectable) & (step_index != MOVES_W'(MOVE_LIMIT));
  endfunction

  engine_state_t               state;
  engine_state_t               state_next;
  logic                        command_valid;
  logic [1:0]                  command_op;
  logic [KEY_W-1:0]            hand_key;
  logic [PAYLOAD_W-1:0]        hand_payload;
  logic                        hand_clk;
  logic [SLOT_DATA_W-1:0]      hand_data;
  logic [CHECK_W-1:0]          hand_encoded;
  logic [CHECK_W-1:0]          hand_check;
  logic                        drain_last;
  logic [1:0][BUCKET_W-1:0]    address;
  logic [MOVES_W-1:0]          step;
  logic                        step_table;
  logic                        sticky_uncorrectable;

  // decision registers
  logic                        write_zero;
  logic                        do_continue;
  logic                        hand_from_move;
  logic                        do_log;
  logic                        log_valid_bit;
  logic                        log_homeless_bit;
  logic                        log_from_victim;
  logic [3:0]                  result;

  // decision
  logic                        accept;
  logic                        bad_opcode;
  logic                        decide;
  logic                        first_step;
  logic                        current_table;
  logic                        found_slot;
  logic [1:0]                  match_index;
  logic                        found_log;
  logic [LOG_W-1:0]            log_hit_entry;
  logic                        any_free;
  logic [1:0]                  free_index;
  logic [1:0]                  table_uncorrectable;
  logic [1:0]                  table_free;
  logic                        preferred_slot;
  logic                        victim_slot;
  logic [1:0]                  read_tables;
  logic [1:0]                  write_enable;
  logic                        no_victim;
  logic [KEY_W+PAYLOAD_W-1:0]  victim_entry;
  logic [KEY_W-1:0]            victim_key;
  logic [PAYLOAD_W-1:0]        victim_payload;
  logic [KEY_W-1:0]            move_key;
  logic [PAYLOAD_W-1:0]        move_payload;
  logic                        move_clk;
  logic                        next_write;
  logic                        next_write_table;
  logic                        next_write_slot;
  logic                        next_write_zero;
  logic                        next_continue;
  logic                        next_log;
  logic [LOG_W-1:0]            next_log_entry;
  logic                        next_log_valid;
  logic                        next_log_homeless;
  logic                        next_log_victim;
  logic [3:0]                  next_result;
  logic [BUCKET_W-1:0]         hash_bucket0;
  logic [BUCKET_W-1:0]         hash_bucket1;
  logic                        finish;
  logic                        hold_release;
  logic                        ready_next;
  logic                        start_log_full;
  logic [LOG_W-1:0]            start_free_entry;

  // command input register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  assign accept = (state == IDLE) & command_valid & ~bad_opcode;
  assign bad_opcode = (command_op != OP_INSERT) & (command_op != OP_DELETE);
  assign decide = (state == WAIT) & result_valid;
  assign finish = (state == WRITE) & ~do_continue;

  // entry in hand, the command's key and later each victim in turn
  ipt_clock_gate u_hand_gate (
    .clk      (clk),
    .enable   (cmd_valid | do_continue),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(hand_clk)
  );

  always_ff @(posedge hand_clk) begin
    if (hand_from_move) begin
      hand_key <= move_key;
      hand_payload <= move_payload;
    end else begin
      command_op <= cmd_op;
      hand_key <= cmd_key;
      hand_payload <= cmd_payload;
    end
  end

  // The hash works on the command's key and later on the victim of each
  // step, whose bucket in the other table it gives in the write cycle.
  ipt_clock_gate u_move_gate (
    .clk      (clk),
    .enable   (cmd_valid | result_valid),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(move_clk)
  );

  always_ff @(posedge move_clk) begin
    if (result_valid) begin
      move_key <= victim_key;
      move_payload <= victim_payload;
    end else begin
      move_key <= cmd_key;
      move_payload <= cmd_payload;
    end
  end

  ipt_bucket_hash u_hash (
    .key    (move_key),
    .matrix (matrix),
    .bucket0(hash_bucket0),
    .bucket1(hash_bucket1)
  );

  // key present, log hit or first free slot at step zero
  assign current_table = step_table;
  assign found_slot = |result_match;
  assign found_log = |result_log_hit;
  assign any_free = |result_free;

  always_comb begin
    if (result_match[0]) begin
      match_index = 2'd0;
    end else if (result_match[1]) begin
      match_index = 2'd1;
    end else if (result_match[2]) begin
      match_index = 2'd2;
    end else begin
      match_index = 2'd3;
    end
  end

  always_comb begin
    if (result_free[0]) begin
      free_index = 2'd0;
    end else if (result_free[1]) begin
      free_index = 2'd1;
    end else if (result_free[2]) begin
      free_index = 2'd2;
    end else begin
      free_index = 2'd3;
    end
  end

  always_comb begin
    log_hit_entry = '0;
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      if (result_log_hit[e]) begin
        log_hit_entry = LOG_W'(e);
      end
    end
  end

  // victim in the step's table
  assign table_uncorrectable = current_table ? result_uncorrectable[3:2] : result_uncorrectable[1:0];
  assign table_free = current_table ? result_free[3:2] : result_free[1:0];
  assign preferred_slot = step[1];
  assign victim_slot = table_uncorrectable[preferred_slot] ? ~preferred_slot : preferred_slot;
  assign no_victim = &table_uncorrectable;
  assign victim_entry = row_entries[{current_table, victim_slot}];
  assign victim_key = victim_entry[KEY_W-1:0];
  assign victim_payload = victim_entry[KEY_W +: PAYLOAD_W];

  always_comb begin
    next_write = 1'b0;
    next_write_table = current_table;
    next_write_slot = victim_slot;
    next_write_zero = 1'b0;
    next_continue = chain_continues(command_op == OP_INSERT, first_step, step_table, step, result_match, result_free, result_uncorrectable, result_log_hit, start_log_full);
    next_log = 1'b0;
    next_log_entry = log_write_entry;
    next_log_valid = 1'b1;
    next_log_homeless = 1'b0;
    next_log_victim = 1'b0;
    next_result = RES_INSERTED;
    if (first_step) begin
      if (command_op == OP_DELETE) begin
        if (found_slot) begin
          next_write = 1'b1;
          next_write_table = match_index[1];
          next_write_slot = match_index[0];
          next_write_zero = 1'b1;
          next_result = RES_DELETED;
        end else if (found_log) begin
          next_log = 1'b1;
          next_log_entry = log_hit_entry;
          next_log_valid = 1'b0;
          next_result = RES_DELETED;
        end else begin
          next_result = RES_NOT_FOUND;
        end
      end else if (found_slot) begin
        next_write = 1'b1;
        next_write_table = match_index[1];
        next_write_slot = match_index[0];
        next_result = RES_UPDATED;
      end else if (found_log) begin
        next_log = 1'b1;
        next_log_entry = log_hit_entry;
        next_log_homeless = 1'b1;
        next_result = RES_UPDATED;
      end else if (start_log_full) begin
        next_result = RES_FAIL_LOG_FULL;
      end else if (any_free) begin
        next_write = 1'b1;
        next_write_table = free_index[1];
        next_write_slot = free_index[0];
        next_result = RES_INSERTED;
      end else if (no_victim) begin
        next_log = 1'b1;
        next_log_entry = start_free_entry;
        next_log_homeless = 1'b1;
        next_result = RES_FAIL_NO_VICTIM;
      end else begin
        next_write = 1'b1;
        next_log = 1'b1;
        next_log_entry = start_free_entry;
        next_log_victim = 1'b1;
      end
    end else if (|table_free) begin
      next_write = 1'b1;
      next_write_slot = ~table_free[0];
      next_log = 1'b1;
      next_log_valid = 1'b0;
      next_result = RES_INSERTED;
    end else if (no_victim) begin
      next_log = 1'b1;
      next_log_homeless = 1'b1;
      next_result = RES_FAIL_NO_VICTIM;
    end else if (step == MOVES_W'(MOVE_LIMIT)) begin
      next_write = 1'b1;
      next_log = 1'b1;
      next_log_homeless = 1'b1;
      next_log_victim = 1'b1;
      next_result = RES_FAIL_MOVES;
    end else begin
      next_write = 1'b1;
      next_log = 1'b1;
      next_log_victim = 1'b1;
    end
  end

  // Hold stays high through a chain and falls in the cycle of its last row
  // write, not in the decision cycle before it, because that is the release
  // the protocol model checked.
  assign hold_release = decide & ~next_continue;

  // The log as it stands when the command arrives decides FAIL_LOG_FULL
  // and the entry a chain will use. Only the engine fills entries, so that
  // entry stays free until the chain takes it.
  always_ff @(posedge clk) begin
    if (accept) begin
      start_log_full <= log_full;
      start_free_entry <= log_free_entry;
    end
  end

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = DRAIN;
        end
      end
      // Lookups issued before the hold reach the table port in the two
      // cycles after it rises, so the engine's read waits for both.
      DRAIN: begin
        if (drain_last) begin
          state_next = READ;
        end
      end
      READ: begin
        state_next = WAIT;
      end
      WAIT: begin
        if (result_valid) begin
          state_next = WRITE;
        end
      end
      WRITE: begin
        if (do_continue) begin
          state_next = READ;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign ready_next = (state_next == IDLE) & ~clear_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      drain_last <= 1'b0;
      hold <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      state <= state_next;
      drain_last <= (state == DRAIN) & ~drain_last;
      hold <= accept | (hold & ~hold_release);
      cmd_ready <= ready_next & ~clear_request;
    end
  end

  // Both candidate buckets are read at the start, and later the victim's
  // bucket in the other table, hashed in the write cycle.
  always_ff @(posedge clk) begin
    if (accept) begin
      address[0] <= hash_bucket0;
      address[1] <= hash_bucket1;
      read_tables <= 2'b11;
    end else if (do_continue) begin
      if (write_table) begin
        address[0] <= hash_bucket0;
      end else begin
        address[1] <= hash_bucket1;
      end
      read_tables <= {~write_table, write_table};
    end
  end

  // step, decision and log entry registers
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= '0;
      step_table <= 1'b0;
      first_step <= 1'b1;
      sticky_uncorrectable <= 1'b0;
      write_enable <= 2'b00;
      do_continue <= 1'b0;
      hand_from_move <= 1'b0;
      do_log <= 1'b0;
    end else begin
      if (finish) begin
        step <= '0;
        step_table <= 1'b0;
        first_step <= 1'b1;
      end else if (do_continue) begin
        step <= step + 1'b1;
        step_table <= ~write_table;
        first_step <= 1'b0;
      end
      // bit 13 reports the candidate buckets of the command key only
      if (decide & first_step) begin
        sticky_uncorrectable <= |result_uncorrectable;
      end
      // The decision flags are high only in the write cycle. A copy of
      // do_continue selects the entry-in-hand input, which keeps that wide
      // mux off the table address path.
      if (decide) begin
        write_enable[0] <= next_write & ~next_write_table;
        write_enable[1] <= next_write & next_write_table;
        do_continue <= next_continue;
        hand_from_move <= next_continue;
        do_log <= next_log;
      end else if (state == WRITE) begin
        write_enable <= 2'b00;
        do_continue <= 1'b0;
        hand_from_move <= 1'b0;
        do_log <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      write_table <= next_write_table;
      write_slot <= next_write_slot;
      write_zero <= next_write_zero;
      log_write_entry <= next_log_entry;
      log_valid_bit <= next_log_valid;
      log_homeless_bit <= next_log_homeless;
      log_from_victim <= next_log_victim;
      result <= next_result;
    end
  end

  // Separate write enables keep the row writer's wide select off the
  // table port path.
  assign access_read = state == READ;
  assign access_tables = access_read ? read_tables : 2'b00;
  assign table_write = write_enable;
  assign table_select = write_enable | access_tables;

  assign table_address = address;
  assign access_key = hand_key;
  // Check bits of the entry in hand, a cycle after it loads. A row write
  // comes at least five cycles after any load.
  assign hand_data = {1'b0, hand_payload, hand_key, 1'b1};

  ipt_secded_encoder u_encoder (
    .data (hand_data),
    .check(hand_encoded)
  );

  always_ff @(posedge clk) begin
    hand_check <= hand_encoded;
  end

  assign write_data = write_zero ? '0 : hand_data;
  assign write_check = write_zero ? '0 : hand_check;

  // move-log write, in the cycle of the row write
  assign log_write = do_log;
  assign log_write_valid = log_valid_bit;
  assign log_write_homeless = log_homeless_bit;
  assign log_write_key = log_from_victim ? move_key : hand_key;
  assign log_write_payload = log_from_victim ? move_payload : hand_payload;
  assign log_write_victim = log_from_victim;
  assign moved_key = move_key;
  assign moved_payload = move_payload;

  // status
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
    end else if ((state == IDLE) & command_valid & bad_opcode) begin
      sts_valid <= 1'b1;
      sts_data <= STS_W'(RES_BAD_OPCODE);
    end else if (finish) begin
      sts_valid <= 1'b1;
      sts_data <= '0;
      sts_data[3:0] <= result;
      sts_data[STS_MOVES_LSB +: MOVES_W] <= step;
      sts_data[STS_UNCORR_BIT] <= sticky_uncorrectable;
    end else begin
      sts_valid <= 1'b0;
      sts_data <= '0;
    end
  end

  assign active = command_valid | (state != IDLE);
  assign lock = active & first_step;
  assign lock_payload = hand_payload;

endmodule
