// Bled-IPT table reference model

package ipt_reference;

  import ipt_pkg::*;

  localparam int TABLES = 2;
  localparam int SLOTS = 2;
  localparam int SLOT_CODES = BANKS * TABLES * BUCKETS * SLOTS;
  localparam int LOG_SLOTS = BANKS * LOG_ENTRIES;

  // A flagged slot is written back with these check bits inverted. The
  // syndrome then has even weight and decodes as uncorrectable again.
  localparam logic [CHECK_W-1:0] UNCORRECTABLE_MARK = 8'b0000_0011;

  // Matrix rows after reset, as the interface's table HASH_ROW_RESET gives them.
  // The model keeps its own copy rather than the design's package, so that a
  // wrong reset row in the design shows at the ports.
  localparam logic [KEY_W-1:0] RESET_MATRIX [HASH_ROWS] = '{
    48'hF5D1_1D50_750F, 48'hDB3B_6486_A929, 48'hC22A_FC34_E72C,
    48'h9A16_7E63_5BF8, 48'h4694_842A_C221, 48'h501A_07DE_3D91, 48'hAE4E_DBB0_32DD,
    48'h849F_BDD8_9F1E, 48'h00F6_2B72_E3BB, 48'hDDE5_8FE1_4EE0, 48'h3480_0000_F66A,
    48'hDEA9_1521_AB2A, 48'h3B13_F99A_4911, 48'hFA70_B8C4_1C42, 48'h4E4C_B2F6_F30E,
    48'h4DBD_E76A_23D6, 48'h3421_80CA_CA22, 48'hCCB7_F7E8_83BF, 48'h998D_A382_E8C3
  };

  typedef enum logic [1:0] {
    ECC_CLEAN,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_outcome_t;

  typedef struct packed {
    ecc_outcome_t outcome;
    logic [SLOT_DATA_W-1:0] data;
  } ecc_result_t;

  typedef struct packed {
    logic [BANK_W-1:0] bank;
    logic [BUCKET_W-1:0] bucket0;
    logic [BUCKET_W-1:0] bucket1;
  } hash_t;

  typedef struct packed {
    logic error;
    logic [31:0] data;
  } register_read_t;

  typedef struct packed {
    logic [SLOTS-1:0] corrected;
    logic [SLOTS-1:0] uncorrectable;
    logic [SLOTS-1:0][SLOT_DATA_W-1:0] data;
  } row_t;

  // SEC-DED tables, built on first use
  logic [SLOT_DATA_W-1:0] check_mask [CHECK_W];
  int syndrome_position [256];
  bit ecc_tables_built;

  function automatic void build_ecc_tables();
    logic [CHECK_W-1:0] column;
    for (int j = 0; j < CHECK_W; j++) begin
      check_mask[j] = '0;
    end
    for (int syndrome = 0; syndrome < 256; syndrome++) begin
      syndrome_position[syndrome] = -1;
    end
    for (int i = 0; i < SLOT_DATA_W; i++) begin
      column = hsiao_column(i);
      for (int j = 0; j < CHECK_W; j++) begin
        check_mask[j][i] = column[j];
      end
      syndrome_position[column] = i;
    end
    for (int j = 0; j < CHECK_W; j++) begin
      syndrome_position[1 << j] = SLOT_DATA_W + j;
    end
    ecc_tables_built = 1'b1;
  endfunction

  function automatic logic [CHECK_W-1:0] ecc_check(input logic [SLOT_DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    if (!ecc_tables_built) begin
      build_ecc_tables();
    end
    for (int j = 0; j < CHECK_W; j++) begin
      check[j] = ^(data & check_mask[j]);
    end
    return check;
  endfunction

  function automatic logic [SLOT_W-1:0] ecc_encode(input logic [SLOT_DATA_W-1:0] data);
    return {ecc_check(data), data};
  endfunction

  function automatic ecc_result_t ecc_decode(input logic [SLOT_W-1:0] code);
    ecc_result_t result;
    logic [CHECK_W-1:0] syndrome;
    int position;
    syndrome = code[SLOT_W-1:SLOT_DATA_W] ^ ecc_check(code[SLOT_DATA_W-1:0]);
    position = syndrome_position[syndrome];
    result.data = code[SLOT_DATA_W-1:0];
    if (syndrome == '0) begin
      result.outcome = ECC_CLEAN;
    end else if (position < 0) begin
      result.outcome = ECC_UNCORRECTABLE;
    end else begin
      result.outcome = ECC_CORRECTED;
      if (position < SLOT_DATA_W) begin
        result.data[position] = ~result.data[position];
      end
    end
    return result;
  endfunction

  function automatic logic [SLOT_DATA_W-1:0] slot_data(input logic [KEY_W-1:0] key,
                                                       input logic [PAYLOAD_W-1:0] payload);
    logic [SLOT_DATA_W-1:0] data;
    data = '0;
    data[SLOT_VALID] = 1'b1;
    data[SLOT_KEY_LSB +: KEY_W] = key;
    data[SLOT_PAYLOAD_LSB +: PAYLOAD_W] = payload;
    return data;
  endfunction

  class ipt_model;

    int rob_depth;

    // Row accesses made by the last update (start read counts once)
    int last_row_reads;
    int last_row_writes;

    // top registers
    protected logic [KEY_W-1:0] hash_rows [HASH_ROWS];
    protected bit enabled;
    protected bit clear_needed;
    protected bit enable_refused;
    protected bit matrix_refused;
    protected logic [31:0] port_count [2];
    protected logic [31:0] update_count;
    protected logic [31:0] update_fail_count;

    // bank tables and matrix copies
    protected logic [SLOT_W-1:0] slot_codes [SLOT_CODES];
    protected logic [KEY_W-1:0] bank_rows [BANKS * BANK_MATRIX_ROWS];

    // move logs
    protected bit log_valid [LOG_SLOTS];
    protected bit log_homeless [LOG_SLOTS];
    protected logic [KEY_W-1:0] log_key [LOG_SLOTS];
    protected logic [PAYLOAD_W-1:0] log_payload [LOG_SLOTS];

    // bank registers
    protected logic [31:0] error_inject [BANKS];
    protected bit snapshot_valid [BANKS];
    protected logic [LOG_W-1:0] snapshot_entry [BANKS];
    protected logic [KEY_W-1:0] snapshot_key [BANKS];
    protected logic [PAYLOAD_W-1:0] snapshot_payload [BANKS];
    protected bit release_done [BANKS];
    protected bit release_refused [BANKS];
    protected logic [31:0] corrected_count [BANKS];
    protected logic [31:0] uncorrectable_count [BANKS];
    protected logic [31:0] answer_count [BANKS];
    protected logic [31:0] hit_count [BANKS];

    function new(int depth = 16);
      rob_depth = depth;
      reset();
    endfunction

    // Core reset, including the table clear that follows it
    function void reset();
      for (int r = 0; r < HASH_ROWS; r++) begin
        hash_rows[r] = RESET_MATRIX[r];
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < BANK_MATRIX_ROWS; i++) begin
          bank_rows[b * BANK_MATRIX_ROWS + i] = RESET_MATRIX[BANK_W + i];
        end
        error_inject[b] = '0;
        snapshot_entry[b] = '0;
        snapshot_key[b] = '0;
        snapshot_payload[b] = '0;
        release_done[b] = 1'b0;
        release_refused[b] = 1'b0;
        corrected_count[b] = '0;
        uncorrectable_count[b] = '0;
        answer_count[b] = '0;
        hit_count[b] = '0;
      end
      enabled = 1'b1;
      enable_refused = 1'b0;
      matrix_refused = 1'b0;
      port_count[0] = '0;
      port_count[1] = '0;
      update_count = '0;
      update_fail_count = '0;
      last_row_reads = 0;
      last_row_writes = 0;
      clear();
    endfunction

    // Buckets, logs and snapshots empty
    protected function void clear();
      for (int i = 0; i < SLOT_CODES; i++) begin
        slot_codes[i] = '0;
      end
      for (int i = 0; i < LOG_SLOTS; i++) begin
        log_valid[i] = 1'b0;
        log_homeless[i] = 1'b0;
        log_key[i] = '0;
        log_payload[i] = '0;
      end
      for (int b = 0; b < BANKS; b++) begin
        snapshot_valid[b] = 1'b0;
      end
      clear_needed = 1'b0;
    endfunction

    // Bank and both buckets from the top's matrix
    function hash_t hash(input logic [KEY_W-1:0] key);
      hash_t result;
      for (int i = 0; i < BANK_W; i++) begin
        result.bank[i] = ^(key & hash_rows[i]);
      end
      for (int i = 0; i < BUCKET_W; i++) begin
        result.bucket0[i] = ^(key & hash_rows[BANK_W + i]);
        result.bucket1[i] = ^(key & hash_rows[BANK_W + BUCKET_W + i]);
      end
      return result;
    endfunction

    // Raw 96-bit code as stored in the macros
    function logic [SLOT_W-1:0] slot_code(int bank, int table_index, int bucket, int slot);
      return slot_codes[slot_index(bank, table_index, bucket, slot)];
    endfunction

    // Raw code into one slot, for hand-worked cases that no command reaches
    function void set_slot_code(int bank, int table_index, int bucket, int slot, input logic [SLOT_W-1:0] code);
      slot_codes[slot_index(bank, table_index, bucket, slot)] = code;
    endfunction

    // Lookup accepted on a port, answered after every earlier update
    function logic [RSP_W-1:0] lookup(int port, input logic [REQ_W-1:0] request);
      port_count[port] = port_count[port] + 1;
      return answer(request, 1'b1);
    endfunction

    // Same answer as lookup, but no counter moves
    function logic [RSP_W-1:0] peek(input logic [REQ_W-1:0] request);
      return answer(request, 1'b0);
    endfunction

    function logic [STS_W-1:0] update(input logic [1:0] opcode,
                                      input logic [KEY_W-1:0] key,
                                      input logic [PAYLOAD_W-1:0] payload);
      hash_t top;
      logic [STS_W-1:0] status;
      logic [3:0] result;
      int moves;
      bit uncorrectable_seen;
      top = hash(key);
      moves = 0;
      uncorrectable_seen = 1'b0;
      last_row_reads = 0;
      last_row_writes = 0;
      if (opcode == OP_INSERT || opcode == OP_DELETE) begin
        result = run_command(int'(top.bank), opcode, key, payload, moves, uncorrectable_seen);
      end else begin
        result = RES_BAD_OPCODE;
      end

      update_count = update_count + 1;
      if (result == RES_FAIL_MOVES || result == RES_FAIL_LOG_FULL || result == RES_FAIL_NO_VICTIM) begin
        update_fail_count = update_fail_count + 1;
      end

      status = '0;
      status[3:0] = result;
      status[STS_MOVES_LSB +: MOVES_W] = MOVES_W'(moves);
      status[STS_BANK_LSB +: BANK_W] = top.bank;
      status[STS_UNCORR_BIT] = uncorrectable_seen;
      return status;
    endfunction

    // Register access, returns reg_err
    function bit reg_write(input logic [15:0] address, input logic [31:0] data);
      logic [15:0] word_address;
      int row;
      word_address = {address[15:2], 2'b00};
      row = (int'(word_address) - int'(REG_HASH_BASE)) / 8;

      if (word_address == REG_CTRL) begin
        if (!data[CTRL_ENABLE]) begin
          enabled = 1'b0;
        end else if (clear_needed) begin
          enabled = 1'b0;
          enable_refused = 1'b1;
        end else begin
          enabled = 1'b1;
        end
        if (data[CTRL_CLEAR]) begin
          clear();
        end
        return 1'b0;
      end

      if (word_address == REG_STATUS) begin
        if (data[STATUS_ENABLE_REFUSED]) begin
          enable_refused = 1'b0;
        end
        if (data[STATUS_MATRIX_REFUSED]) begin
          matrix_refused = 1'b0;
        end
        return 1'b0;
      end

      if (word_address <= REG_UPD_FAIL_COUNT) begin
        return 1'b0;
      end

      if (word_address >= REG_HASH_BASE && row < HASH_ROWS) begin
        if (enabled) begin
          matrix_refused = 1'b1;
          return 1'b0;
        end
        if (word_address[2]) begin
          hash_rows[row][KEY_W-1:32] = data[KEY_W-33:0];
        end else begin
          hash_rows[row][31:0] = data;
        end
        clear_needed = 1'b1;
        if (row >= BANK_W) begin
          for (int b = 0; b < BANKS; b++) begin
            bank_rows[b * BANK_MATRIX_ROWS + row - BANK_W] = hash_rows[row];
          end
        end
        return 1'b0;
      end

      if (word_address[15:11] == REG_BANK_BASE[15:11]) begin
        return bank_write(int'(word_address[10:8]), word_address[7:0], data);
      end

      return 1'b1;
    endfunction

    function register_read_t reg_read(input logic [15:0] address);
      register_read_t result;
      logic [15:0] word_address;
      int row;
      word_address = {address[15:2], 2'b00};
      row = (int'(word_address) - int'(REG_HASH_BASE)) / 8;
      result.error = 1'b0;
      result.data = '0;

      case (word_address)
        REG_ID: result.data = ID_VALUE;
        REG_CTRL: result.data[CTRL_ENABLE] = enabled;
        REG_STATUS: begin
          result.data[STATUS_ENABLED] = enabled;
          result.data[STATUS_CLEAR_NEEDED] = clear_needed;
          result.data[STATUS_IDLE] = !enabled;
          result.data[STATUS_ENABLE_REFUSED] = enable_refused;
          result.data[STATUS_MATRIX_REFUSED] = matrix_refused;
        end
        REG_CONFIG: begin
          result.data[4:0] = 5'(rob_depth);
          result.data[11:8] = 4'(BANKS);
        end
        REG_LK0_COUNT: result.data = port_count[0];
        REG_LK1_COUNT: result.data = port_count[1];
        REG_UPD_COUNT: result.data = update_count;
        REG_UPD_FAIL_COUNT: result.data = update_fail_count;
        default: begin
          if (word_address >= REG_HASH_BASE && row < HASH_ROWS) begin
            if (word_address[2]) begin
              result.data[KEY_W-33:0] = hash_rows[row][KEY_W-1:32];
            end else begin
              result.data = hash_rows[row][31:0];
            end
          end else if (word_address[15:11] == REG_BANK_BASE[15:11]) begin
            result = bank_read(int'(word_address[10:8]), word_address[7:0]);
          end else begin
            result.error = 1'b1;
          end
        end
      endcase
      return result;
    endfunction

    // Bank window writes
    protected function bit bank_write(int bank, input logic [7:0] offset, input logic [31:0] data);
      int entry;
      int index;
      if (offset >= BANK_MAT_BASE) begin
        index = bank * BANK_MATRIX_ROWS + (int'(offset) - int'(BANK_MAT_BASE)) / 8;
        if (offset[2]) begin
          bank_rows[index][KEY_W-1:32] = data[KEY_W-33:0];
        end else begin
          bank_rows[index][31:0] = data;
        end
        return 1'b0;
      end

      case (offset)
        BANK_STATUS, BANK_CORR_COUNT, BANK_UNCORR_COUNT, BANK_LOOKUP_COUNT, BANK_HIT_COUNT,
        BANK_HL_STATUS, BANK_HL_DATA0, BANK_HL_DATA1, BANK_HL_DATA2: begin
        end
        BANK_ERR_INJ: error_inject[bank] = data & 32'h8003_ff7f;
        BANK_HL_SELECT: begin
          entry = bank * LOG_ENTRIES + int'(data[LOG_W-1:0]);
          snapshot_entry[bank] = data[LOG_W-1:0];
          snapshot_valid[bank] = log_valid[entry] && log_homeless[entry];
          snapshot_key[bank] = log_key[entry];
          snapshot_payload[bank] = log_payload[entry];
        end
        BANK_HL_RELEASE: begin
          entry = bank * LOG_ENTRIES + int'(snapshot_entry[bank]);
          if (snapshot_valid[bank] && log_valid[entry] && log_homeless[entry] &&
              log_key[entry] == snapshot_key[bank] && log_payload[entry] == snapshot_payload[bank]) begin
            log_valid[entry] = 1'b0;
            log_homeless[entry] = 1'b0;
            release_done[bank] = 1'b1;
            release_refused[bank] = 1'b0;
          end else begin
            release_done[bank] = 1'b0;
            release_refused[bank] = 1'b1;
          end
          snapshot_valid[bank] = 1'b0;
        end
        default: return 1'b1;
      endcase
      return 1'b0;
    endfunction

    // Bank window reads
    protected function register_read_t bank_read(int bank, input logic [7:0] offset);
      register_read_t result;
      result.error = 1'b0;
      result.data = '0;
      if (offset >= BANK_MAT_BASE) begin
        result.data = bank_matrix_word(bank, offset);
        return result;
      end

      case (offset)
        BANK_STATUS: begin
          for (int e = 0; e < LOG_ENTRIES; e++) begin
            result.data[e] = log_homeless[bank * LOG_ENTRIES + e];
            result.data[8 + e] = log_valid[bank * LOG_ENTRIES + e];
          end
        end
        BANK_ERR_INJ: result.data = error_inject[bank];
        BANK_CORR_COUNT: result.data = corrected_count[bank];
        BANK_UNCORR_COUNT: result.data = uncorrectable_count[bank];
        BANK_LOOKUP_COUNT: result.data = answer_count[bank];
        BANK_HIT_COUNT: result.data = hit_count[bank];
        BANK_HL_SELECT, BANK_HL_RELEASE: begin
        end
        BANK_HL_STATUS: begin
          result.data[0] = snapshot_valid[bank];
          result.data[3:1] = snapshot_entry[bank];
          result.data[4] = release_done[bank];
          result.data[5] = release_refused[bank];
        end
        BANK_HL_DATA0: begin
          if (snapshot_valid[bank]) begin
            result.data = snapshot_key[bank][31:0];
          end
        end
        BANK_HL_DATA1: begin
          if (snapshot_valid[bank]) begin
            result.data = {snapshot_payload[bank][15:0], snapshot_key[bank][KEY_W-1:32]};
          end
        end
        BANK_HL_DATA2: begin
          if (snapshot_valid[bank]) begin
            result.data[PAYLOAD_W-17:0] = snapshot_payload[bank][PAYLOAD_W-1:16];
          end
        end
        default: result.error = 1'b1;
      endcase
      return result;
    endfunction

    protected function logic [31:0] bank_matrix_word(int bank, input logic [7:0] offset);
      logic [KEY_W-1:0] row;
      row = bank_rows[bank * BANK_MATRIX_ROWS + (int'(offset) - int'(BANK_MAT_BASE)) / 8];
      if (offset[2]) begin
        return {16'h0000, row[KEY_W-1:32]};
      end
      return row[31:0];
    endfunction

    protected function int slot_index(int bank, int table_index, int bucket, int slot);
      return ((bank * TABLES + table_index) * BUCKETS + bucket) * SLOTS + slot;
    endfunction

    // Bucket from the bank's own matrix copy
    protected function int bank_bucket(int bank, int table_index, input logic [KEY_W-1:0] key);
      logic [BUCKET_W-1:0] bucket;
      for (int i = 0; i < BUCKET_W; i++) begin
        bucket[i] = ^(key & bank_rows[bank * BANK_MATRIX_ROWS + table_index * BUCKET_W + i]);
      end
      return int'(bucket);
    endfunction

    protected function row_t read_row(int bank, int table_index, int bucket);
      row_t row;
      ecc_result_t decoded;
      for (int s = 0; s < SLOTS; s++) begin
        decoded = ecc_decode(slot_codes[slot_index(bank, table_index, bucket, s)]);
        row.data[s] = decoded.data;
        row.corrected[s] = decoded.outcome == ECC_CORRECTED;
        row.uncorrectable[s] = decoded.outcome == ECC_UNCORRECTABLE;
      end
      return row;
    endfunction

    protected function void count_errors(int bank, input row_t row);
      for (int s = 0; s < SLOTS; s++) begin
        if (row.corrected[s]) begin
          corrected_count[bank] = corrected_count[bank] + 1;
        end
        if (row.uncorrectable[s]) begin
          uncorrectable_count[bank] = uncorrectable_count[bank] + 1;
        end
      end
    endfunction

    // Engine read through the bank pipeline
    protected function row_t engine_read(int bank, int table_index, int bucket);
      row_t row;
      row = read_row(bank, table_index, bucket);
      count_errors(bank, row);
      return row;
    endfunction

    // Whole-row write from the corrected copy, then any armed error injection.
    // A slot kept uncorrectable takes no injection, so that it stays
    // uncorrectable until a clear, but the write still disarms ERR_INJ.
    protected function void write_row(int bank, int table_index, int bucket, input row_t row);
      logic [SLOT_W-1:0] code;
      logic [31:0] inject;
      bit armed;
      inject = error_inject[bank];
      armed = inject[31] && int'(inject[17]) == table_index;
      for (int s = 0; s < SLOTS; s++) begin
        if (row.uncorrectable[s]) begin
          code = {ecc_check(row.data[s]) ^ UNCORRECTABLE_MARK, row.data[s]};
        end else begin
          code = ecc_encode(row.data[s]);
        end
        if (armed && int'(inject[16]) == s && !row.uncorrectable[s]) begin
          if (int'(inject[6:0]) < SLOT_W) begin
            code[inject[6:0]] = ~code[inject[6:0]];
          end
          if (inject[15] && int'(inject[14:8]) < SLOT_W) begin
            code[inject[14:8]] = ~code[inject[14:8]];
          end
        end
        slot_codes[slot_index(bank, table_index, bucket, s)] = code;
      end
      if (armed) begin
        error_inject[bank][31] = 1'b0;
      end
      last_row_writes++;
    endfunction

    protected function bit slot_holds(input row_t row, int slot, input logic [KEY_W-1:0] key);
      return !row.uncorrectable[slot] && row.data[slot][SLOT_VALID] &&
             row.data[slot][SLOT_KEY_LSB +: KEY_W] == key;
    endfunction

    protected function bit slot_free(input row_t row, int slot);
      return !row.uncorrectable[slot] && !row.data[slot][SLOT_VALID];
    endfunction

    protected function int log_match(int bank, input logic [KEY_W-1:0] key);
      for (int e = 0; e < LOG_ENTRIES; e++) begin
        if (log_valid[bank * LOG_ENTRIES + e] && log_key[bank * LOG_ENTRIES + e] == key) begin
          return bank * LOG_ENTRIES + e;
        end
      end
      return -1;
    endfunction

    protected function int log_free(int bank);
      for (int e = 0; e < LOG_ENTRIES; e++) begin
        if (!log_valid[bank * LOG_ENTRIES + e]) begin
          return bank * LOG_ENTRIES + e;
        end
      end
      return -1;
    endfunction

    protected function void log_hold(int entry, input logic [SLOT_DATA_W-1:0] data, bit homeless);
      log_valid[entry] = 1'b1;
      log_homeless[entry] = homeless;
      log_key[entry] = data[SLOT_KEY_LSB +: KEY_W];
      log_payload[entry] = data[SLOT_PAYLOAD_LSB +: PAYLOAD_W];
    endfunction

    protected function logic [RSP_W-1:0] answer(input logic [REQ_W-1:0] request, bit count);
      logic [KEY_W-1:0] key;
      logic [RSP_W-1:0] response;
      row_t rows [TABLES];
      hash_t top;
      int entry;
      bit hit;
      bit uncorrectable;
      key = request[KEY_W-1:0];
      top = hash(key);
      rows[0] = read_row(int'(top.bank), 0, int'(top.bucket0));
      rows[1] = read_row(int'(top.bank), 1, int'(top.bucket1));
      response = '0;
      response[RSP_TAG_LSB +: TAG_W] = request[REQ_TAG_LSB +: TAG_W];
      hit = 1'b0;
      uncorrectable = 1'b0;

      for (int t = 0; t < TABLES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          uncorrectable |= rows[t].uncorrectable[s];
          if (!hit && slot_holds(rows[t], s, key)) begin
            hit = 1'b1;
            response[PAYLOAD_W-1:0] = rows[t].data[s][SLOT_PAYLOAD_LSB +: PAYLOAD_W];
          end
        end
      end
      entry = log_match(int'(top.bank), key);
      if (!hit && entry >= 0) begin
        hit = 1'b1;
        response[PAYLOAD_W-1:0] = log_payload[entry];
      end

      if (hit) begin
        response[RSP_STATUS_LSB +: 2] = LK_HIT;
      end else if (uncorrectable) begin
        response[RSP_STATUS_LSB +: 2] = LK_UNCORRECTABLE;
      end else begin
        response[RSP_STATUS_LSB +: 2] = LK_MISS;
      end

      if (count) begin
        count_errors(int'(top.bank), rows[0]);
        count_errors(int'(top.bank), rows[1]);
        answer_count[top.bank] = answer_count[top.bank] + 1;
        if (hit) begin
          hit_count[top.bank] = hit_count[top.bank] + 1;
        end
      end
      return response;
    endfunction

    // One command in the bank's engine
    protected function logic [3:0] run_command(int bank, input logic [1:0] opcode,
                                               input logic [KEY_W-1:0] key,
                                               input logic [PAYLOAD_W-1:0] payload,
                                               output int moves, output bit uncorrectable_seen);
      row_t rows [TABLES];
      int buckets [TABLES];
      int entry;
      int found_table;
      int found_slot;

      // start read of both candidate buckets
      moves = 0;
      for (int t = 0; t < TABLES; t++) begin
        buckets[t] = bank_bucket(bank, t, key);
        rows[t] = engine_read(bank, t, buckets[t]);
      end
      last_row_reads = 1;
      uncorrectable_seen = |{rows[0].uncorrectable, rows[1].uncorrectable};

      found_table = -1;
      found_slot = -1;
      for (int t = 0; t < TABLES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (found_table < 0 && slot_holds(rows[t], s, key)) begin
            found_table = t;
            found_slot = s;
          end
        end
      end
      entry = log_match(bank, key);

      // delete
      if (opcode == OP_DELETE) begin
        if (found_table >= 0) begin
          rows[found_table].data[found_slot] = '0;
          write_row(bank, found_table, buckets[found_table], rows[found_table]);
          return RES_DELETED;
        end
        if (entry >= 0) begin
          log_valid[entry] = 1'b0;
          log_homeless[entry] = 1'b0;
          return RES_DELETED;
        end
        return RES_NOT_FOUND;
      end

      // insert of a present key
      if (found_table >= 0) begin
        rows[found_table].data[found_slot] = slot_data(key, payload);
        write_row(bank, found_table, buckets[found_table], rows[found_table]);
        return RES_UPDATED;
      end
      if (entry >= 0) begin
        log_payload[entry] = payload;
        return RES_UPDATED;
      end

      entry = log_free(bank);
      if (entry < 0) begin
        return RES_FAIL_LOG_FULL;
      end

      // first free slot
      for (int t = 0; t < TABLES; t++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_free(rows[t], s)) begin
            rows[t].data[s] = slot_data(key, payload);
            write_row(bank, t, buckets[t], rows[t]);
            return RES_INSERTED;
          end
        end
      end

      return relocate(bank, entry, slot_data(key, payload), buckets[0], rows[0], moves);
    endfunction

    // Cuckoo chain. Every victim takes the same log entry, which the entry
    // in hand frees in the same row write.
    protected function logic [3:0] relocate(int bank, int entry, input logic [SLOT_DATA_W-1:0] new_data,
                                            int first_bucket, input row_t first_row, output int moves);
      logic [SLOT_DATA_W-1:0] in_hand;
      logic [SLOT_DATA_W-1:0] victim;
      row_t row;
      int table_index;
      int bucket;
      int slot;
      in_hand = new_data;
      table_index = 0;
      bucket = first_bucket;
      row = first_row;
      moves = 0;

      for (int step = 0; step <= MOVE_LIMIT; step++) begin
        if (step > 0) begin
          row = engine_read(bank, table_index, bucket);
          last_row_reads++;
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_free(row, s)) begin
              row.data[s] = in_hand;
              write_row(bank, table_index, bucket, row);
              log_valid[entry] = 1'b0;
              moves = step;
              return RES_INSERTED;
            end
          end
        end

        slot = (step >> 1) & 1;
        if (row.uncorrectable[slot]) begin
          slot = 1 - slot;
        end
        if (row.uncorrectable[slot]) begin
          log_hold(entry, in_hand, 1'b1);
          moves = step;
          return RES_FAIL_NO_VICTIM;
        end

        victim = row.data[slot];
        row.data[slot] = in_hand;
        write_row(bank, table_index, bucket, row);
        log_hold(entry, victim, step == MOVE_LIMIT);
        in_hand = victim;
        table_index = 1 - table_index;
        bucket = bank_bucket(bank, table_index, in_hand[SLOT_KEY_LSB +: KEY_W]);
      end

      moves = MOVE_LIMIT;
      return RES_FAIL_MOVES;
    endfunction

  endclass

endpackage
