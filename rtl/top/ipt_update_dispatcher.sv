// Update dispatcher
//
// An accepted command waits one cycle in the port register, where the bank hash of
// its key is computed, and then enters the command queue. The head command goes to
// its bank's engine once that engine is ready and has no earlier command of ours
// still open, and takes an entry of the order ring. Each bank's status is caught in
// a slot of its own and moves on into its ring entry, from which it leaves in command
// order. The port holds at most 16 commands whose statuses have not left, so every
// command taken reaches its bank even while statuses wait at the port.

module ipt_update_dispatcher
  import ipt_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              accept_enable,
  input  logic [BANK_W-1:0][KEY_W-1:0]      bank_rows,

  input  logic                              cmd_valid,
  output logic                              cmd_ready,
  input  logic [CMD_W-1:0]                  cmd_data,
  output logic                              sts_valid,
  input  logic                              sts_ready,
  output logic [STS_W-1:0]                  sts_data,

  output logic [BANKS-1:0]                  bank_cmd_valid,
  input  logic [BANKS-1:0]                  bank_cmd_ready,
  output logic [1:0]                        bank_cmd_op,
  output logic [KEY_W-1:0]                  bank_cmd_key,
  output logic [PAYLOAD_W-1:0]              bank_cmd_payload,
  input  logic [BANKS-1:0]                  bank_sts_valid,
  input  logic [BANKS-1:0][STS_W-1:0]       bank_sts_data,

  output logic                              status_returned,
  output logic                              status_failed,
  output logic                              empty,
  output logic                              drained
);

  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_W = $clog2(QUEUE_DEPTH);
  localparam int STATUS_DEPTH = 16;
  localparam int ORDER_W = $clog2(STATUS_DEPTH);
  localparam int STATUS_SLOT_W = STS_W - BANK_W - 2;

  logic                                accept;
  logic                                port_clk;
  logic                                port_valid;
  logic [KEY_W-1:0]                    port_key;
  logic [PAYLOAD_W-1:0]                port_payload;
  logic [1:0]                          port_op;
  logic [BANK_W-1:0]                   port_bank;
  logic [BANKS-1:0]                    port_target;

  logic [QUEUE_DEPTH-1:0]              queue_head;
  logic [QUEUE_W-1:0]                  queue_tail;
  logic [QUEUE_W:0]                    queued;
  logic [QUEUE_W:0]                    queued_next;
  logic                                room_kept;
  logic                                room_freed;
  logic [QUEUE_DEPTH-1:0][KEY_W-1:0]   queue_key;
  logic [QUEUE_DEPTH-1:0][PAYLOAD_W-1:0] queue_payload;
  logic [QUEUE_DEPTH-1:0][1:0]         queue_op;
  logic [QUEUE_DEPTH-1:0][BANKS-1:0]   queue_target;
  logic [BANKS-1:0]                    head_target;
  logic [KEY_W-1:0]                    head_key;
  logic [PAYLOAD_W-1:0]                head_payload;
  logic [1:0]                          head_op;

  logic                                dispatch;
  logic [BANKS-1:0]                    dispatch_select;
  logic                                dispatch_clk;
  logic [BANKS-1:0]                    outstanding;
  logic [BANKS-1:0]                    slot_valid;
  logic [BANKS-1:0][STATUS_SLOT_W-1:0] slot_data;

  logic [ORDER_W:0]                    taken;
  logic                                below_full;
  logic                                below_last;
  logic                                status_room;

  logic [STATUS_DEPTH-1:0][BANKS-1:0]  order_target;
  logic [STATUS_DEPTH-1:0][STATUS_SLOT_W-1:0] order_result;
  logic [STATUS_DEPTH-1:0]             order_valid;
  logic [STATUS_DEPTH-1:0]             order_done;
  logic [STATUS_DEPTH-1:0]             order_fill;
  logic [STATUS_DEPTH-1:0]             order_head;
  logic [ORDER_W-1:0]                  order_tail;
  logic                                status_ready;
  logic [BANKS-1:0]                    status_target;
  logic [BANK_W-1:0]                   status_bank;
  logic                                status_load;
  logic                                status_clk;
  logic [STATUS_SLOT_W-1:0]            status_slot;

  assign accept = cmd_valid & cmd_ready;

  // port register
  ipt_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (accept),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_key <= cmd_data[KEY_W-1:0];
    port_payload <= cmd_data[CMD_PAYLOAD_LSB +: PAYLOAD_W];
    port_op <= cmd_data[CMD_OP_LSB +: 2];
  end

  ipt_key_hash #(
    .ROWS(BANK_W)
  ) u_hash (
    .key (port_key),
    .rows(bank_rows),
    .hash(port_bank)
  );

  assign port_target = BANKS'(1) << port_bank;

  // command queue
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic                 entry_clk;
    logic [KEY_W-1:0]     key;
    logic [PAYLOAD_W-1:0] payload;
    logic [1:0]           op;
    logic [BANKS-1:0]     target;

    ipt_clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (port_valid & (queue_tail == QUEUE_W'(q))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= port_key;
      payload <= port_payload;
      op <= port_op;
      target <= port_target;
    end

    assign queue_key[q] = key;
    assign queue_payload[q] = payload;
    assign queue_op[q] = op;
    assign queue_target[q] = target;
  end

  // head command; the head pointer is one-hot
  always_comb begin
    head_target = '0;
    head_key = '0;
    head_payload = '0;
    head_op = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      if (queue_head[q]) begin
        head_target = head_target | queue_target[q];
        head_key = head_key | queue_key[q];
        head_payload = head_payload | queue_payload[q];
        head_op = head_op | queue_op[q];
      end
    end
  end

  // dispatch to the head command's bank
  assign dispatch_select = (queued != '0) ? head_target & bank_cmd_ready & ~outstanding & ~slot_valid : '0;
  assign dispatch = |dispatch_select;

  // The ready flop sees the queue one cycle ahead. Both outcomes of this cycle's
  // dispatch are compared first, so the dispatch only picks one at the end.
  assign queued_next = queued + (QUEUE_W + 1)'(port_valid) + (QUEUE_W + 1)'(accept);
  assign room_kept = (queued_next < (QUEUE_W + 1)'(QUEUE_DEPTH));
  assign room_freed = (queued_next <= (QUEUE_W + 1)'(QUEUE_DEPTH));

  // Every command taken has a ring entry for its status, so the port closes
  // once STATUS_DEPTH of them have not had their statuses leave.
  assign below_full = (taken < (ORDER_W + 1)'(STATUS_DEPTH));
  assign below_last = (taken < (ORDER_W + 1)'(STATUS_DEPTH - 1));
  assign status_room = status_returned ? (below_full | ~accept) : (accept ? below_last : below_full);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      cmd_ready <= 1'b0;
      queue_head <= QUEUE_DEPTH'(1);
      queue_tail <= '0;
      queued <= '0;
      taken <= '0;
      bank_cmd_valid <= '0;
      outstanding <= '0;
    end else begin
      port_valid <= accept;
      cmd_ready <= accept_enable & status_room & (dispatch ? room_freed : room_kept);
      taken <= taken + (ORDER_W + 1)'(accept) - (ORDER_W + 1)'(status_returned);
      if (port_valid) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (dispatch) begin
        queue_head <= {queue_head[QUEUE_DEPTH-2:0], queue_head[QUEUE_DEPTH-1]};
      end
      queued <= queued + (QUEUE_W + 1)'(port_valid) - (QUEUE_W + 1)'(dispatch);
      bank_cmd_valid <= dispatch_select;
      outstanding <= (outstanding | dispatch_select) & ~bank_sts_valid;
    end
  end

  // The command registers follow the head whenever the queue holds one, so the
  // gate does not wait for the dispatch decision.
  ipt_clock_gate u_dispatch_gate (
    .clk      (clk),
    .enable   (queued != '0),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    bank_cmd_op <= head_op;
    bank_cmd_key <= head_key;
    bank_cmd_payload <= head_payload;
  end

  // status slots, one per bank; the bank field is filled in on the way out
  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic               slot_clk;
    logic [2:0]         result;
    logic [MOVES_W-1:0] moves;
    logic               uncorrectable;

    ipt_clock_gate u_slot_gate (
      .clk      (clk),
      .enable   (bank_sts_valid[b]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      result <= bank_sts_data[b][2:0];
      moves <= bank_sts_data[b][STS_MOVES_LSB +: MOVES_W];
      uncorrectable <= bank_sts_data[b][STS_UNCORR_BIT];
    end

    // Result codes end at 7, so bit 3 of the result is always zero and is not registered.
    assign slot_data[b] = {uncorrectable, moves, 1'b0, result};
  end

  // Order ring of the commands sent to the banks. Each entry names its bank and
  // takes that bank's status from its slot one cycle after it arrives. A bank runs
  // one command of ours at a time, so one entry at most waits for each slot.
  for (genvar o = 0; o < STATUS_DEPTH; o++) begin : g_order
    logic                     order_clk;
    logic                     result_clk;
    logic [BANKS-1:0]         target;
    logic [STATUS_SLOT_W-1:0] fill_data;
    logic [STATUS_SLOT_W-1:0] result;

    ipt_clock_gate u_order_gate (
      .clk      (clk),
      .enable   (dispatch & (order_tail == ORDER_W'(o))),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(order_clk)
    );

    // reset so that an empty entry names no bank
    always_ff @(posedge order_clk) begin
      if (reset) begin
        target <= '0;
      end else begin
        target <= head_target;
      end
    end

    assign order_fill[o] = order_valid[o] & ~order_done[o] & |(target & slot_valid);

    ipt_clock_gate u_result_gate (
      .clk      (clk),
      .enable   (order_fill[o]),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(result_clk)
    );

    always_comb begin
      fill_data = '0;
      for (int b = 0; b < BANKS; b++) begin
        fill_data = fill_data | (target[b] ? slot_data[b] : '0);
      end
    end

    always_ff @(posedge result_clk) begin
      result <= fill_data;
    end

    assign order_target[o] = target;
    assign order_result[o] = result;
  end

  always_comb begin
    status_target = '0;
    status_slot = '0;
    status_ready = 1'b0;
    for (int o = 0; o < STATUS_DEPTH; o++) begin
      if (order_head[o]) begin
        status_target = status_target | order_target[o];
        status_slot = status_slot | order_result[o];
        status_ready = status_ready | order_done[o];
      end
    end
  end

  always_comb begin
    status_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (status_target[b]) begin
        status_bank = status_bank | BANK_W'(b);
      end
    end
  end

  assign status_load = status_ready & (~sts_valid | sts_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= STATUS_DEPTH'(1);
      order_tail <= '0;
      order_valid <= '0;
      order_done <= '0;
      slot_valid <= '0;
      sts_valid <= 1'b0;
    end else begin
      if (dispatch) begin
        order_tail <= order_tail + 1'b1;
      end
      if (status_load) begin
        order_head <= {order_head[STATUS_DEPTH-2:0], order_head[STATUS_DEPTH-1]};
      end
      order_valid <= (order_valid | (dispatch ? STATUS_DEPTH'(1) << order_tail : '0)) & ~(status_load ? order_head : '0);
      order_done <= (order_done | order_fill) & ~(status_load ? order_head : '0);
      slot_valid <= bank_sts_valid;
      sts_valid <= status_load | (sts_valid & ~sts_ready);
    end
  end

  // status register
  ipt_clock_gate u_status_gate (
    .clk      (clk),
    .enable   (status_load),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      sts_data <= '0;
    end else begin
      sts_data <= {2'b00, status_slot[STATUS_SLOT_W-1], status_bank, status_slot[STATUS_SLOT_W-2:0]};
    end
  end

  // counter events and drain state
  assign status_returned = sts_valid & sts_ready;
  assign status_failed = status_returned & (sts_data[3:0] == RES_FAIL_MOVES | sts_data[3:0] == RES_FAIL_LOG_FULL | sts_data[3:0] == RES_FAIL_NO_VICTIM);
  assign empty = ~port_valid & (queued == '0) & ~|outstanding & ~|slot_valid & ~|order_valid & ~sts_valid;
  assign drained = ~cmd_ready & ~port_valid & (queued == '0) & ~|outstanding;

endmodule
