// Core side of the register port
//
// The synchronized request level starts an access: the held address and data are
// copied, the access is decoded and performed, and the acknowledge level rises one
// cycle after the read data is in place. Bank window accesses and hash row writes
// that the banks also keep go out on the configuration bus and wait for the bank
// acknowledge. The block holds control, status, counters and the hash matrix rows.

module ipt_register_core
  import ipt_pkg::*;
#(
  parameter int ROB_DEPTH = 16
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              reset_early,
  input  logic                              scan_en,

  input  logic                              request_level,
  input  logic                              held_write,
  input  logic [15:2]                       held_addr,
  input  logic [31:0]                       held_wdata,
  output logic                              ack_level,
  output logic                              read_error,
  output logic [31:0]                       read_data,

  output logic                              accept_enable,
  output logic [HASH_ROWS-1:0][KEY_W-1:0]   hash_rows,
  output logic                              clear_request,
  input  logic                              clear_busy,
  input  logic                              clear_done,

  input  logic [1:0]                        lookup_empty,
  input  logic                              update_empty,
  input  logic [BANKS-1:0]                  bank_busy,
  input  logic                              lookup0_accepted,
  input  logic                              lookup1_accepted,
  input  logic                              status_returned,
  input  logic                              status_failed,

  output logic [BANKS-1:0]                  cfg_valid,
  output logic                              cfg_write,
  output logic [7:0]                        cfg_addr,
  output logic [31:0]                       cfg_wdata,
  input  logic [BANKS-1:0]                  cfg_ack,
  input  logic [BANKS-1:0]                  cfg_err,
  input  logic [BANKS-1:0][31:0]            cfg_rdata
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_EXECUTE,
    ACCESS_BANK,
    ACCESS_FINISH,
    ACCESS_RESPOND
  } access_state_t;

  localparam int COUNTERS = 4;
  localparam int LOCALS = 8;
  localparam int ROW_INDEX_W = $clog2(HASH_ROWS);
  localparam logic [ROW_INDEX_W-1:0] FIRST_BANK_ROW = ROW_INDEX_W'(3);

  localparam int SETTLE_W = 6;

  access_state_t                 state;
  logic [SETTLE_W-1:0]           settle_count;
  logic                          settled;
  logic                          request_sync;
  logic                          capture;
  logic                          access_clk;
  logic                          access_write;
  logic [15:2]                   access_addr;
  logic [31:0]                   access_wdata;

  logic [15:0]                   word_addr;
  logic                          hash_hit;
  logic [ROW_INDEX_W-1:0]        hash_row;
  logic                          hash_high;
  logic                          bank_hit;
  logic                          decode_clk;
  logic [LOCALS-1:0]             local_select;
  logic [HASH_ROWS-1:0]          row_select;
  logic                          row_broadcast;
  logic                          hash_access;
  logic                          bank_access;
  logic                          execute;
  logic                          idle;
  logic                          idle_seen;
  logic                          hash_write;
  logic                          hash_accepted;
  logic                          start_broadcast;
  logic                          start_bank;
  logic                          cfg_clk;

  logic                          enable;
  logic                          clear_needed;
  logic                          enable_refused;
  logic                          matrix_refused;
  logic [31:0]                   status_value;
  logic [31:0]                   config_value;
  logic [KEY_W-1:0]              row_value;
  logic                          mapped;
  logic [31:0]                   local_data;
  logic [31:0]                   bank_data;
  logic                          response_load;
  logic                          response_clk;
  logic [COUNTERS-1:0]           count_event;
  logic [COUNTERS-1:0][31:0]     count_value;

  ipt_sync u_request_sync (
    .clk     (clk),
    .data_in (request_level),
    .data_out(request_sync)
  );

  // The management side can still be taking the response of an access that
  // was acknowledged before a core reset, with its request level high. No request
  // is taken for 32 cycles after the reset, about three mgmt_clk periods, so
  // that capture ends before the response registers can load again.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign settled = settle_count[SETTLE_W-1];

  // access register
  assign capture = (state == ACCESS_IDLE) & request_sync & settled;

  ipt_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (capture),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= held_write;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // decode
  assign word_addr = {access_addr[15:2], 2'b00};
  assign hash_row = access_addr[ROW_INDEX_W + 2:3];
  assign hash_high = access_addr[2];
  assign hash_hit = (access_addr[15:8] == REG_HASH_BASE[15:8]) & (access_addr[7:3] < 5'(HASH_ROWS));
  assign bank_hit = (access_addr[15:11] == REG_BANK_BASE[15:11]);

  // The address reaches the hash rows, counters and read multiplexer across the
  // top, so its decode is registered in a cycle of its own before the access.
  ipt_clock_gate u_decode_gate (
    .clk      (clk),
    .enable   (state == ACCESS_DECODE),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    local_select[0] <= (word_addr == REG_ID);
    local_select[1] <= (word_addr == REG_CTRL);
    local_select[2] <= (word_addr == REG_STATUS);
    local_select[3] <= (word_addr == REG_CONFIG);
    local_select[4] <= (word_addr == REG_LK0_COUNT);
    local_select[5] <= (word_addr == REG_LK1_COUNT);
    local_select[6] <= (word_addr == REG_UPD_COUNT);
    local_select[7] <= (word_addr == REG_UPD_FAIL_COUNT);
    for (int r = 0; r < HASH_ROWS; r++) begin
      row_select[r] <= hash_hit & (hash_row == ROW_INDEX_W'(r));
    end
    row_broadcast <= (hash_row >= FIRST_BANK_ROW);
    hash_access <= hash_hit;
    bank_access <= bank_hit;
  end

  assign execute = (state == ACCESS_EXECUTE);

  // The bank busy flags cross the top, so the idle state is registered. It can
  // only fall after a register write, which ends long before the next access.
  assign idle = ~enable & &lookup_empty & update_empty & ~|bank_busy & ~clear_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= idle;
    end
  end

  assign hash_write = execute & access_write & hash_access;
  assign hash_accepted = hash_write & idle_seen;
  assign start_broadcast = hash_accepted & row_broadcast;
  assign start_bank = execute & bank_access;

  // access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ACCESS_IDLE;
      ack_level <= 1'b0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (capture) begin
            state <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          state <= ACCESS_EXECUTE;
        end
        ACCESS_EXECUTE: begin
          if (start_bank | start_broadcast) begin
            state <= ACCESS_BANK;
          end else begin
            state <= ACCESS_FINISH;
          end
        end
        ACCESS_BANK: begin
          if (|cfg_ack) begin
            state <= ACCESS_FINISH;
          end
        end
        ACCESS_FINISH: begin
          state <= ACCESS_RESPOND;
          ack_level <= 1'b1;
        end
        default: begin
          if (!request_sync) begin
            state <= ACCESS_IDLE;
            ack_level <= 1'b0;
          end
        end
      endcase
    end
  end

  // control and status
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      clear_request <= 1'b0;
      clear_needed <= 1'b0;
      enable_refused <= 1'b0;
      matrix_refused <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      if (execute & access_write & local_select[1]) begin
        if (!access_wdata[CTRL_ENABLE]) begin
          enable <= 1'b0;
        end else if (clear_needed | clear_busy) begin
          enable_refused <= 1'b1;
        end else begin
          enable <= 1'b1;
        end
        clear_request <= access_wdata[CTRL_CLEAR];
      end
      if (execute & access_write & local_select[2]) begin
        if (access_wdata[STATUS_ENABLE_REFUSED]) begin
          enable_refused <= 1'b0;
        end
        if (access_wdata[STATUS_MATRIX_REFUSED]) begin
          matrix_refused <= 1'b0;
        end
      end
      if (hash_write & ~idle_seen) begin
        matrix_refused <= 1'b1;
      end
      if (hash_accepted) begin
        clear_needed <= 1'b1;
      end else if (clear_done) begin
        clear_needed <= 1'b0;
      end
    end
  end

  assign accept_enable = enable & ~clear_busy & ~reset_early;

  // hash matrix rows
  for (genvar r = 0; r < HASH_ROWS; r++) begin : g_row
    localparam logic [KEY_W-1:0] RESET_ROW = hash_row_reset(r);
    logic low_clk;
    logic high_clk;
    logic [31:0] row_low;
    logic [KEY_W-33:0] row_high;

    ipt_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (hash_accepted & row_select[r] & ~hash_high),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (reset) begin
        row_low <= RESET_ROW[31:0];
      end else begin
        row_low <= access_wdata;
      end
    end

    ipt_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (hash_accepted & row_select[r] & hash_high),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (reset) begin
        row_high <= RESET_ROW[KEY_W-1:32];
      end else begin
        row_high <= access_wdata[KEY_W-33:0];
      end
    end

    assign hash_rows[r] = {row_high, row_low};
  end

  // counters
  assign count_event = {status_failed, status_returned, lookup1_accepted, lookup0_accepted};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic counter_clk;
    logic [31:0] value;

    ipt_clock_gate u_counter_gate (
      .clk      (clk),
      .enable   (count_event[c]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 1'b1;
      end
    end

    assign count_value[c] = value;
  end

  // configuration bus
  ipt_clock_gate u_cfg_gate (
    .clk      (clk),
    .enable   (start_bank | start_broadcast),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (bank_access) begin
      cfg_write <= access_write;
      cfg_addr <= {access_addr[7:2], 2'b00};
      cfg_wdata <= access_wdata;
    end else begin
      cfg_write <= 1'b1;
      cfg_addr <= BANK_MAT_BASE + {hash_row - FIRST_BANK_ROW, hash_high, 2'b00};
      cfg_wdata <= hash_high ? {16'h0000, access_wdata[15:0]} : access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= '0;
    end else if (start_bank) begin
      cfg_valid <= BANKS'(1) << access_addr[10:8];
    end else if (start_broadcast) begin
      cfg_valid <= '1;
    end else begin
      cfg_valid <= '0;
    end
  end

  // read data
  assign status_value = {22'd0, matrix_refused, enable_refused, 4'd0, idle_seen, clear_needed, clear_busy, enable};
  assign config_value = {20'd0, 4'(BANKS), 3'd0, 5'(ROB_DEPTH)};

  always_comb begin
    row_value = '0;
    for (int r = 0; r < HASH_ROWS; r++) begin
      if (row_select[r]) begin
        row_value = row_value | hash_rows[r];
      end
    end
  end

  // at most one select is high, so the read is a flat AND-OR
  always_comb begin
    local_data = '0;
    if (local_select[0]) begin
      local_data = local_data | ID_VALUE;
    end
    if (local_select[1]) begin
      local_data[CTRL_ENABLE] = local_data[CTRL_ENABLE] | enable;
    end
    if (local_select[2]) begin
      local_data = local_data | status_value;
    end
    if (local_select[3]) begin
      local_data = local_data | config_value;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (local_select[4 + c]) begin
        local_data = local_data | count_value[c];
      end
    end
    if (hash_high) begin
      local_data = local_data | {16'h0000, row_value[KEY_W-1:32]};
    end else begin
      local_data = local_data | row_value[31:0];
    end
  end

  assign mapped = |local_select | hash_access;

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (cfg_ack[b]) begin
        bank_data = bank_data | cfg_rdata[b];
      end
    end
  end

  // The response registers have no reset, and their gate ignores it: the
  // management side may be sampling them when a core reset starts.
  assign response_load = (execute & ~start_bank & ~start_broadcast) | ((state == ACCESS_BANK) & |cfg_ack);

  ipt_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (response_load),
    .reset    (1'b0),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state == ACCESS_BANK) begin
      read_error <= bank_access & |(cfg_ack & cfg_err);
      read_data <= access_write ? '0 : bank_data;
    end else begin
      read_error <= ~mapped;
      read_data <= access_write ? '0 : local_data;
    end
  end

endmodule
