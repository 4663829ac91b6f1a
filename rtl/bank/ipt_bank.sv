// Bank partition with two tables of 256 two-slot buckets in six macros.
// Lookups are registered on arrival, read both candidate buckets in the next
// cycle, are decoded and compared with the move log, and answer four cycles
// after arrival. The relocation engine runs inserts and deletes through the
// same pipeline, and the bank also holds the table clear and its own
// configuration space.

module ipt_bank
  import ipt_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                     req0_valid,
  input  logic [KEY_W-1:0]         req0_key,
  input  logic [BUCKET_W-1:0]      req0_bucket0,
  input  logic [BUCKET_W-1:0]      req0_bucket1,
  input  logic [INDEX_W-1:0]       req0_index,
  input  logic                     req1_valid,
  input  logic [KEY_W-1:0]         req1_key,
  input  logic [BUCKET_W-1:0]      req1_bucket0,
  input  logic [BUCKET_W-1:0]      req1_bucket1,
  input  logic [INDEX_W-1:0]       req1_index,

  output logic                     ans_valid,
  output logic                     ans_port,
  output logic [INDEX_W-1:0]       ans_index,
  output logic [1:0]               ans_status,
  output logic [PAYLOAD_W-1:0]     ans_payload,
  output logic                     hold,

  input  logic                     cmd_valid,
  output logic                     cmd_ready,
  input  logic [1:0]               cmd_op,
  input  logic [KEY_W-1:0]         cmd_key,
  input  logic [PAYLOAD_W-1:0]     cmd_payload,
  output logic                     sts_valid,
  output logic [STS_W-1:0]         sts_data,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic                     cfg_err,
  output logic [31:0]              cfg_rdata,

  input  logic                     clear_start,
  output logic                     busy,
  output logic                     clear_busy
);


  logic                                    reset;
  logic [1:0]                              ram_select;
  logic [1:0]                              ram_write;
  logic [1:0]                              read_pending;
  logic [1:0]                              read_clk;
  logic [1:0][BUCKET_W-1:0]                ram_address;
  logic [ROW_W-1:0]                        ram_write_row;
  logic [1:0][ROW_W-1:0]                   ram_read_row;

  logic                                    access_lookup;
  logic                                    access_engine;
  logic [1:0]                              access_tables;
  logic [KEY_W-1:0]                        access_key;
  logic                                    access_port;
  logic [INDEX_W-1:0]                      access_index;

  logic [KEY_W-1:0]                        log_compare_key;
  logic [LOG_ENTRIES-1:0]                  log_compare_hit;
  logic [PAYLOAD_W-1:0]                    log_compare_payload;
  logic                                    log_write;
  logic [LOG_W-1:0]                        log_write_entry;
  logic                                    log_write_valid;
  logic                                    log_write_homeless;
  logic [KEY_W-1:0]                        log_write_key;
  logic [PAYLOAD_W-1:0]                    log_write_payload;
  logic [LOG_ENTRIES-1:0]                  log_release;
  logic [LOG_ENTRIES-1:0]                  log_valid;
  logic [LOG_ENTRIES-1:0]                  log_homeless;
  logic [LOG_ENTRIES-1:0][KEY_W-1:0]       log_key;
  logic [LOG_ENTRIES-1:0][PAYLOAD_W-1:0]   log_payload;
  logic [LOG_W-1:0]                        log_free_entry;
  logic                                    log_full;

  logic                                    result_valid;
  logic [3:0]                              result_match;
  logic [3:0]                              result_free;
  logic [3:0]                              result_uncorrectable;
  logic [LOG_ENTRIES-1:0]                  result_log_hit;
  logic [3:0][SLOT_DATA_W-1:0]             row_data;
  logic [3:0][KEY_W+PAYLOAD_W-1:0]         row_entries;
  logic [3:0][CHECK_W-1:0]                 result_check;
  logic [LOG_ENTRIES-1:0]                  log_key_match;
  logic [LOG_ENTRIES-1:0]                  log_candidates;
  logic [PAYLOAD_W-1:0]                    engine_payload;
  logic                                    log_write_victim;
  logic [KEY_W-1:0]                        moved_key;
  logic [PAYLOAD_W-1:0]                    moved_payload;
  logic [2:0]                              corrected_count;
  logic [2:0]                              uncorrectable_count;
  logic                                    lookups_in_flight;

  logic [1:0]                              engine_select;
  logic [1:0]                              engine_write;
  logic [1:0][BUCKET_W-1:0]                engine_address;
  logic                                    engine_read;
  logic [1:0]                              engine_tables;
  logic [KEY_W-1:0]                        engine_key;
  logic                                    engine_write_table;
  logic                                    engine_write_slot;
  logic [SLOT_DATA_W-1:0]                  engine_write_data;
  logic [CHECK_W-1:0]                      engine_write_check;
  logic                                    engine_active;
  logic                                    engine_lock;

  logic                                    clear_request;
  logic                                    clear_running;
  logic                                    clear_first;
  logic                                    clear_data;
  logic [BUCKET_W-1:0]                     clear_address;

  logic [BANK_MATRIX_ROWS-1:0][KEY_W-1:0]  matrix;
  logic                                    inject_arm;
  logic                                    inject_table;
  logic                                    inject_slot;
  logic [6:0]                              inject_bit_a;
  logic [6:0]                              inject_bit_b;
  logic                                    inject_b_enable;
  logic                                    inject_fire;

  logic                                    snapshot_select;
  logic [LOG_W-1:0]                        snapshot_select_entry;
  logic                                    snapshot_release;
  logic                                    snapshot_valid;
  logic [LOG_W-1:0]                        snapshot_entry;
  logic [KEY_W-1:0]                        snapshot_key;
  logic [PAYLOAD_W-1:0]                    snapshot_payload;
  logic                                    release_done;
  logic                                    release_refused;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // The reset input is registered once, so that the wide reset tree starts
  // at a bank flop. Assertion and release both act one edge after rst_n.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // table port select
  ipt_request_select u_select (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .req0_valid    (req0_valid),
    .req0_key      (req0_key),
    .req0_bucket0  (req0_bucket0),
    .req0_bucket1  (req0_bucket1),
    .req0_index    (req0_index),
    .req1_valid    (req1_valid),
    .req1_key      (req1_key),
    .req1_bucket0  (req1_bucket0),
    .req1_bucket1  (req1_bucket1),
    .req1_index    (req1_index),
    .engine_select (engine_select),
    .engine_write  (engine_write),
    .engine_address(engine_address),
    .engine_read   (engine_read),
    .engine_tables (engine_tables),
    .engine_key    (engine_key),
    .clear_write   (clear_busy),
    .clear_address (clear_address),
    .ram_select    (ram_select),
    .ram_write     (ram_write),
    .ram_address   (ram_address),
    .access_lookup (access_lookup),
    .access_engine (access_engine),
    .access_tables (access_tables),
    .access_key    (access_key),
    .access_port   (access_port),
    .access_index  (access_index)
  );

  // Read registers
  // A macro's output is undefined after a cycle without a read, so the read
  // registers of a table load only in the cycle that follows one of its reads.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= ram_select & ~ram_write;
    end
  end

  ipt_clock_gate u_table0_read_gate (
    .clk      (clk),
    .enable   (read_pending[0]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(read_clk[0])
  );

  ipt_clock_gate u_table1_read_gate (
    .clk      (clk),
    .enable   (read_pending[1]),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(read_clk[1])
  );

  // table macros, T0 words 0 to 2 and T1 words 0 to 2
  ipt_sram u_table0_word0 (
    .clk       (clk),
    .read_clk  (read_clk[0]),
    .select    (ram_select[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(ram_write_row[0 +: WORD_W]),
    .read_data (ram_read_row[0][0 +: WORD_W])
  );

  ipt_sram u_table0_word1 (
    .clk       (clk),
    .read_clk  (read_clk[0]),
    .select    (ram_select[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(ram_write_row[WORD_W +: WORD_W]),
    .read_data (ram_read_row[0][WORD_W +: WORD_W])
  );

  ipt_sram u_table0_word2 (
    .clk       (clk),
    .read_clk  (read_clk[0]),
    .select    (ram_select[0]),
    .write     (ram_write[0]),
    .address   (ram_address[0]),
    .write_data(ram_write_row[2 * WORD_W +: WORD_W]),
    .read_data (ram_read_row[0][2 * WORD_W +: WORD_W])
  );

  ipt_sram u_table1_word0 (
    .clk       (clk),
    .read_clk  (read_clk[1]),
    .select    (ram_select[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(ram_write_row[0 +: WORD_W]),
    .read_data (ram_read_row[1][0 +: WORD_W])
  );

  ipt_sram u_table1_word1 (
    .clk       (clk),
    .read_clk  (read_clk[1]),
    .select    (ram_select[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(ram_write_row[WORD_W +: WORD_W]),
    .read_data (ram_read_row[1][WORD_W +: WORD_W])
  );

  ipt_sram u_table1_word2 (
    .clk       (clk),
    .read_clk  (read_clk[1]),
    .select    (ram_select[1]),
    .write     (ram_write[1]),
    .address   (ram_address[1]),
    .write_data(ram_write_row[2 * WORD_W +: WORD_W]),
    .read_data (ram_read_row[1][2 * WORD_W +: WORD_W])
  );

  // read, decode, compare and answer
  ipt_read_pipeline u_pipeline (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .access_lookup       (access_lookup),
    .access_engine       (access_engine),
    .access_tables       (access_tables),
    .access_key          (access_key),
    .access_port         (access_port),
    .access_index        (access_index),
    .row_code            (ram_read_row),
    .log_key             (log_compare_key),
    .log_key_match       (log_key_match),
    .log_candidates      (log_candidates),
    .log_hit             (log_compare_hit),
    .log_payload         (log_compare_payload),
    .ans_valid           (ans_valid),
    .ans_port            (ans_port),
    .ans_index           (ans_index),
    .ans_status          (ans_status),
    .ans_payload         (ans_payload),
    .result_valid        (result_valid),
    .result_match        (result_match),
    .result_free         (result_free),
    .result_uncorrectable(result_uncorrectable),
    .result_log_hit      (result_log_hit),
    .result_check        (result_check),
    .row_data            (row_data),
    .corrected_count     (corrected_count),
    .uncorrectable_count (uncorrectable_count),
    .lookups_in_flight   (lookups_in_flight)
  );

  // move log
  ipt_move_log u_log (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clear          (clear_first),
    .compare_key    (log_compare_key),
    .key_match      (log_key_match),
    .candidates     (log_candidates),
    .compare_hit    (log_compare_hit),
    .compare_payload(log_compare_payload),
    .write          (log_write),
    .write_entry    (log_write_entry),
    .write_valid    (log_write_valid),
    .write_homeless (log_write_homeless),
    .write_key      (log_write_key),
    .write_payload  (log_write_payload),
    .release_entry  (log_release),
    .entry_valid    (log_valid),
    .entry_homeless (log_homeless),
    .entry_key      (log_key),
    .entry_payload  (log_payload),
    .free_entry     (log_free_entry),
    .full           (log_full)
  );

  // key and payload of each slot in the row copy
  for (genvar p = 0; p < 4; p++) begin : g_row_entry
    assign row_entries[p] = row_data[p][SLOT_KEY_LSB +: KEY_W + PAYLOAD_W];
  end

  // relocation engine
  ipt_relocation_engine u_engine (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_key             (cmd_key),
    .cmd_payload         (cmd_payload),
    .cmd_ready           (cmd_ready),
    .sts_valid           (sts_valid),
    .sts_data            (sts_data),
    .hold                (hold),
    .clear_request       (clear_request),
    .clear_running       (clear_running),
    .matrix              (matrix),
    .table_select        (engine_select),
    .table_write         (engine_write),
    .table_address       (engine_address),
    .access_read         (engine_read),
    .access_tables       (engine_tables),
    .access_key          (engine_key),
    .write_table         (engine_write_table),
    .write_slot          (engine_write_slot),
    .write_data          (engine_write_data),
    .write_check         (engine_write_check),
    .result_valid        (result_valid),
    .result_match        (result_match),
    .result_free         (result_free),
    .result_uncorrectable(result_uncorrectable),
    .result_log_hit      (result_log_hit),
    .row_entries         (row_entries),
    .log_free_entry      (log_free_entry),
    .log_full            (log_full),
    .log_write           (log_write),
    .log_write_entry     (log_write_entry),
    .log_write_valid     (log_write_valid),
    .log_write_homeless  (log_write_homeless),
    .log_write_key       (log_write_key),
    .log_write_payload   (log_write_payload),
    .log_write_victim    (log_write_victim),
    .moved_key           (moved_key),
    .moved_payload       (moved_payload),
    .active              (engine_active),
    .lock                (engine_lock),
    .lock_payload        (engine_payload)
  );

  // row write data
  ipt_row_writer u_writer (
    .clear_write      (clear_data),
    .write_table      (engine_write_table),
    .write_slot       (engine_write_slot),
    .write_data       (engine_write_data),
    .write_check      (engine_write_check),
    .row_data         (row_data),
    .row_check        (result_check),
    .row_uncorrectable(result_uncorrectable),
    .inject_arm       (inject_arm),
    .inject_table     (inject_table),
    .inject_slot      (inject_slot),
    .inject_bit_a     (inject_bit_a),
    .inject_bit_b     (inject_bit_b),
    .inject_b_enable  (inject_b_enable),
    .row_code         (ram_write_row)
  );

  assign inject_fire = inject_arm & engine_write[inject_table];

  // Clear request at the pin
  // clear_start is registered here like every other input, so the clear and
  // the engine's ready both see it one cycle later. The top reads the banks'
  // clear_busy three cycles after its pulse.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b0;
    end else begin
      clear_request <= clear_start;
    end
  end

  // table clear
  ipt_table_clear u_clear (
    .clk            (clk),
    .reset          (reset),
    .clear_request  (clear_request),
    .clear_busy     (clear_busy),
    .clear_data     (clear_data),
    .clear_running  (clear_running),
    .clear_first    (clear_first),
    .clear_address  (clear_address)
  );

  // homeless snapshot
  ipt_homeless_snapshot u_snapshot (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .clear           (clear_first),
    .select          (snapshot_select),
    .select_entry    (snapshot_select_entry),
    .release_request (snapshot_release),
    .entry_valid     (log_valid),
    .entry_homeless  (log_homeless),
    .entry_key       (log_key),
    .entry_payload   (log_payload),
    .log_write         (log_write),
    .log_write_entry   (log_write_entry),
    .log_write_valid   (log_write_valid),
    .log_write_homeless(log_write_homeless),
    .log_write_victim  (log_write_victim),
    .moved_key         (moved_key),
    .moved_payload     (moved_payload),
    .engine_lock     (engine_lock),
    .engine_key      (engine_key),
    .engine_payload  (engine_payload),
    .release_entry   (log_release),
    .snapshot_valid  (snapshot_valid),
    .snapshot_entry  (snapshot_entry),
    .snapshot_key    (snapshot_key),
    .snapshot_payload(snapshot_payload),
    .release_done    (release_done),
    .release_refused (release_refused)
  );

  // configuration space
  ipt_bank_config u_config (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_err              (cfg_err),
    .cfg_rdata            (cfg_rdata),
    .log_valid            (log_valid),
    .log_homeless         (log_homeless),
    .engine_busy          (engine_active),
    .clear_busy           (clear_busy),
    .corrected_count      (corrected_count),
    .uncorrectable_count  (uncorrectable_count),
    .lookup_answered      (ans_valid),
    .lookup_hit           (ans_valid & (ans_status == LK_HIT)),
    .snapshot_select      (snapshot_select),
    .snapshot_select_entry(snapshot_select_entry),
    .snapshot_release     (snapshot_release),
    .snapshot_valid       (snapshot_valid),
    .snapshot_entry       (snapshot_entry),
    .snapshot_key         (snapshot_key),
    .snapshot_payload     (snapshot_payload),
    .release_done         (release_done),
    .release_refused      (release_refused),
    .inject_arm           (inject_arm),
    .inject_table         (inject_table),
    .inject_slot          (inject_slot),
    .inject_bit_a         (inject_bit_a),
    .inject_bit_b         (inject_bit_b),
    .inject_b_enable      (inject_b_enable),
    .inject_fire          (inject_fire),
    .matrix               (matrix)
  );

  // Busy is built from bank flops only, to keep the input ports off its
  // wide OR, so it follows the lookup stages, the engine and the clear one
  // cycle late. The top counts its own outstanding lookups and updates as
  // well, so the late rise is harmless.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b1;
    end else begin
      busy <= access_lookup | lookups_in_flight | ans_valid | engine_active | clear_busy;
    end
  end

endmodule
