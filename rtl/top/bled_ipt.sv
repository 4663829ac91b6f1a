// Bled-IPT top level: hashed remote-page translation table

module bled_ipt
  import ipt_pkg::*;
#(
  parameter int ROB_DEPTH = 14
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   mgmt_clk,
  input  logic                   mgmt_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   lk0_req_valid,
  output logic                   lk0_req_ready,
  input  logic [REQ_W-1:0]       lk0_req_data,
  output logic                   lk0_rsp_valid,
  input  logic                   lk0_rsp_ready,
  output logic [RSP_W-1:0]       lk0_rsp_data,

  input  logic                   lk1_req_valid,
  output logic                   lk1_req_ready,
  input  logic [REQ_W-1:0]       lk1_req_data,
  output logic                   lk1_rsp_valid,
  input  logic                   lk1_rsp_ready,
  output logic [RSP_W-1:0]       lk1_rsp_data,

  input  logic                   upd_cmd_valid,
  output logic                   upd_cmd_ready,
  input  logic [CMD_W-1:0]       upd_cmd_data,
  output logic                   upd_sts_valid,
  input  logic                   upd_sts_ready,
  output logic [STS_W-1:0]       upd_sts_data,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic                   reg_err,
  output logic [31:0]            reg_rdata,

  input  logic [PASS_W-1:0]      pt_in_data,
  output logic [PASS_W-1:0]      pt_out_data
);

  // parameter range
  if (ROB_DEPTH < 14 || ROB_DEPTH > 24) begin : g_depth_check
    $fatal(1, "ROB_DEPTH is %0d, outside 14 to 24", ROB_DEPTH);
  end

  // resets
  logic core_reset;
  logic core_reset_early;
  logic core_reset_n;
  logic mgmt_reset;

  // lookup ports
  logic [1:0]                              accepted;
  logic [1:0]                              lookup_empty;
  logic [1:0]                              lookup_drained;
  logic [1:0][ROB_DEPTH-1:0]               entry_pending;
  logic [1:0][ROB_DEPTH-1:0][BANK_W-1:0]   entry_bank;
  logic [1:0][ROB_DEPTH-1:0][KEY_W-1:0]    entry_key;
  logic [1:0][ROB_DEPTH-1:0][BUCKET_W-1:0] entry_bucket0;
  logic [1:0][ROB_DEPTH-1:0][BUCKET_W-1:0] entry_bucket1;
  logic [1:0][ROB_DEPTH-1:0]               head_order;
  logic [1:0][ROB_DEPTH-1:0]               issue_grant;
  logic [1:0][ROB_DEPTH-1:0]               entry_issued;
  logic [1:0][BANKS-1:0]                   issue_bank;
  logic [1:0]                              head_valid;
  logic [1:0][RSP_W-1:0]                   head_response;
  logic [1:0]                              retire;
  logic [1:0]                              response_taken;
  logic [1:0]                              has_priority;
  logic [1:0][BANKS-1:0]                   oldest_bank;
  logic [1:0]                              answer_valid;
  logic [1:0][INDEX_W-1:0]                 answer_index;
  logic [1:0][1:0]                         answer_status;
  logic [1:0][PAYLOAD_W-1:0]               answer_payload;

  // bank request buses
  logic [1:0][BANKS-1:0]                   req_valid;
  logic [1:0][KEY_W-1:0]                   req_key;
  logic [1:0][BUCKET_W-1:0]                req_bucket0;
  logic [1:0][BUCKET_W-1:0]                req_bucket1;
  logic [1:0][INDEX_W-1:0]                 req_index;

  // bank answers and state
  logic [BANKS-1:0]                        ans_valid;
  logic [BANKS-1:0]                        ans_port;
  logic [BANKS-1:0][INDEX_W-1:0]           ans_index;
  logic [BANKS-1:0][1:0]                   ans_status;
  logic [BANKS-1:0][PAYLOAD_W-1:0]         ans_payload;
  logic [BANKS-1:0]                        bank_hold;
  logic [BANKS-1:0]                        bank_busy;
  logic [BANKS-1:0]                        bank_clear_busy;

  // update commands
  logic                                    accept_enable;
  logic [BANKS-1:0]                        cmd_valid;
  logic [BANKS-1:0]                        cmd_ready;
  logic [1:0]                              cmd_op;
  logic [KEY_W-1:0]                        cmd_key;
  logic [PAYLOAD_W-1:0]                    cmd_payload;
  logic [BANKS-1:0]                        sts_valid;
  logic [BANKS-1:0][STS_W-1:0]             sts_data;
  logic                                    status_returned;
  logic                                    status_failed;
  logic                                    update_empty;
  logic                                    update_drained;

  // registers and configuration bus
  logic [HASH_ROWS-1:0][KEY_W-1:0]         hash_rows;
  logic                                    request_level;
  logic                                    request_to_core;
  logic                                    held_write;
  logic [15:2]                             held_addr;
  logic [31:0]                             held_wdata;
  logic                                    ack_level;
  logic                                    core_error;
  logic [31:0]                             core_rdata;
  logic                                    clear_request;
  logic                                    clear_start;
  logic                                    clear_busy;
  logic                                    clear_done;
  logic [BANKS-1:0]                        cfg_valid;
  logic                                    cfg_write;
  logic [7:0]                              cfg_addr;
  logic [31:0]                             cfg_wdata;
  logic [BANKS-1:0]                        cfg_ack;
  logic [BANKS-1:0]                        cfg_err;
  logic [BANKS-1:0][31:0]                  cfg_rdata;

  // reset synchronizers
  ipt_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset),
    .reset_early(core_reset_early)
  );

  ipt_reset_sync u_mgmt_reset (
    .clk        (mgmt_clk),
    .rst_n      (mgmt_rst_n),
    .test_mode  (test_mode),
    .reset      (mgmt_reset),
    .reset_early()
  );

  assign core_reset_n = ~core_reset;

  // lookup port 0
  ipt_lookup_front_end #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_lookup0 (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .hash_rows     (hash_rows),
    .req_valid     (lk0_req_valid),
    .req_ready     (lk0_req_ready),
    .req_data      (lk0_req_data),
    .entry_pending (entry_pending[0]),
    .entry_bank    (entry_bank[0]),
    .entry_key     (entry_key[0]),
    .entry_bucket0 (entry_bucket0[0]),
    .entry_bucket1 (entry_bucket1[0]),
    .head_order    (head_order[0]),
    .entry_issued  (entry_issued[0]),
    .answer_valid  (answer_valid[0]),
    .answer_index  (answer_index[0]),
    .answer_status (answer_status[0]),
    .answer_payload(answer_payload[0]),
    .head_valid    (head_valid[0]),
    .head_response (head_response[0]),
    .retire        (retire[0]),
    .response_taken(response_taken[0]),
    .accepted      (accepted[0]),
    .empty         (lookup_empty[0]),
    .drained       (lookup_drained[0])
  );

  ipt_issue_scheduler #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_scheduler0 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .has_priority (has_priority[0]),
    .bank_hold    (bank_hold),
    .other_bank   (oldest_bank[1]),
    .oldest_bank  (oldest_bank[0]),
    .entry_pending(entry_pending[0]),
    .entry_bank   (entry_bank[0]),
    .head_order   (head_order[0]),
    .issue_grant  (issue_grant[0]),
    .issue_bank   (issue_bank[0])
  );

  ipt_response_output u_output0 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid[0]),
    .head_response(head_response[0]),
    .retire       (retire[0]),
    .taken        (response_taken[0]),
    .rsp_valid    (lk0_rsp_valid),
    .rsp_ready    (lk0_rsp_ready),
    .rsp_data     (lk0_rsp_data)
  );

  // lookup port 1
  ipt_lookup_front_end #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_lookup1 (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .hash_rows     (hash_rows),
    .req_valid     (lk1_req_valid),
    .req_ready     (lk1_req_ready),
    .req_data      (lk1_req_data),
    .entry_pending (entry_pending[1]),
    .entry_bank    (entry_bank[1]),
    .entry_key     (entry_key[1]),
    .entry_bucket0 (entry_bucket0[1]),
    .entry_bucket1 (entry_bucket1[1]),
    .head_order    (head_order[1]),
    .entry_issued  (entry_issued[1]),
    .answer_valid  (answer_valid[1]),
    .answer_index  (answer_index[1]),
    .answer_status (answer_status[1]),
    .answer_payload(answer_payload[1]),
    .head_valid    (head_valid[1]),
    .head_response (head_response[1]),
    .retire        (retire[1]),
    .response_taken(response_taken[1]),
    .accepted      (accepted[1]),
    .empty         (lookup_empty[1]),
    .drained       (lookup_drained[1])
  );

  ipt_issue_scheduler #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_scheduler1 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .has_priority (has_priority[1]),
    .bank_hold    (bank_hold),
    .other_bank   (oldest_bank[0]),
    .oldest_bank  (oldest_bank[1]),
    .entry_pending(entry_pending[1]),
    .entry_bank   (entry_bank[1]),
    .head_order   (head_order[1]),
    .issue_grant  (issue_grant[1]),
    .issue_bank   (issue_bank[1])
  );

  ipt_response_output u_output1 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid[1]),
    .head_response(head_response[1]),
    .retire       (retire[1]),
    .taken        (response_taken[1]),
    .rsp_valid    (lk1_rsp_valid),
    .rsp_ready    (lk1_rsp_ready),
    .rsp_data     (lk1_rsp_data)
  );

  // crossbars
  ipt_request_crossbar #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_crossbar (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .port_priority(has_priority),
    .bank_hold    (bank_hold),
    .issue_grant  (issue_grant),
    .issue_bank   (issue_bank),
    .entry_key    (entry_key),
    .entry_bucket0(entry_bucket0),
    .entry_bucket1(entry_bucket1),
    .entry_issued (entry_issued),
    .req_valid    (req_valid),
    .req_key      (req_key),
    .req_bucket0  (req_bucket0),
    .req_bucket1  (req_bucket1),
    .req_index    (req_index)
  );

  ipt_response_gather u_gather (
    .ans_valid     (ans_valid),
    .ans_port      (ans_port),
    .ans_index     (ans_index),
    .ans_status    (ans_status),
    .ans_payload   (ans_payload),
    .answer_valid  (answer_valid),
    .answer_index  (answer_index),
    .answer_status (answer_status),
    .answer_payload(answer_payload)
  );

  // update port
  ipt_update_dispatcher u_update (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .accept_enable   (accept_enable),
    .bank_rows       (hash_rows[BANK_W-1:0]),
    .cmd_valid       (upd_cmd_valid),
    .cmd_ready       (upd_cmd_ready),
    .cmd_data        (upd_cmd_data),
    .sts_valid       (upd_sts_valid),
    .sts_ready       (upd_sts_ready),
    .sts_data        (upd_sts_data),
    .bank_cmd_valid  (cmd_valid),
    .bank_cmd_ready  (cmd_ready),
    .bank_cmd_op     (cmd_op),
    .bank_cmd_key    (cmd_key),
    .bank_cmd_payload(cmd_payload),
    .bank_sts_valid  (sts_valid),
    .bank_sts_data   (sts_data),
    .status_returned (status_returned),
    .status_failed   (status_failed),
    .empty           (update_empty),
    .drained         (update_drained)
  );

  // register port
  ipt_management_port u_management (
    .mgmt_clk     (mgmt_clk),
    .mgmt_reset   (mgmt_reset),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_err      (reg_err),
    .reg_rdata    (reg_rdata),
    .request_level(request_level),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .ack_level    (ack_level),
    .core_error   (core_error),
    .core_rdata   (core_rdata)
  );

  // The management side's flops take their reset only at the third mgmt_clk edge, and the
  // core may leave its own reset before that. The request level is held low while mgmt_rst_n
  // is low, so that the core never performs an access from the management side's power-up state.
  assign request_to_core = request_level & mgmt_rst_n;

  ipt_register_core #(
    .ROB_DEPTH(ROB_DEPTH)
  ) u_registers (
    .clk             (clk),
    .reset           (core_reset),
    .reset_early     (core_reset_early),
    .scan_en         (scan_en),
    .request_level   (request_to_core),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .ack_level       (ack_level),
    .read_error      (core_error),
    .read_data       (core_rdata),
    .accept_enable   (accept_enable),
    .hash_rows       (hash_rows),
    .clear_request   (clear_request),
    .clear_busy      (clear_busy),
    .clear_done      (clear_done),
    .lookup_empty    (lookup_empty),
    .update_empty    (update_empty),
    .bank_busy       (bank_busy),
    .lookup0_accepted(accepted[0]),
    .lookup1_accepted(accepted[1]),
    .status_returned (status_returned),
    .status_failed   (status_failed),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata)
  );

  ipt_clear_control u_clear (
    .clk            (clk),
    .reset          (core_reset),
    .clear_request  (clear_request),
    .lookup_drained (lookup_drained),
    .update_drained (update_drained),
    .bank_clear_busy(bank_clear_busy),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .clear_done     (clear_done)
  );

  // pass-through bus
  ipt_pass_through u_pass_through (
    .clk        (clk),
    .pt_in_data (pt_in_data),
    .pt_out_data(pt_out_data)
  );

  // banks
  ipt_bank u_bank0 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .req0_valid  (req_valid[0][0]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][0]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[0]),
    .ans_port    (ans_port[0]),
    .ans_index   (ans_index[0]),
    .ans_status  (ans_status[0]),
    .ans_payload (ans_payload[0]),
    .hold        (bank_hold[0]),
    .cmd_valid   (cmd_valid[0]),
    .cmd_ready   (cmd_ready[0]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[0]),
    .sts_data    (sts_data[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[0]),
    .cfg_err     (cfg_err[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .clear_start (clear_start),
    .busy        (bank_busy[0]),
    .clear_busy  (bank_clear_busy[0])
  );

  ipt_bank u_bank1 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .req0_valid  (req_valid[0][1]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][1]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[1]),
    .ans_port    (ans_port[1]),
    .ans_index   (ans_index[1]),
    .ans_status  (ans_status[1]),
    .ans_payload (ans_payload[1]),
    .hold        (bank_hold[1]),
    .cmd_valid   (cmd_valid[1]),
    .cmd_ready   (cmd_ready[1]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[1]),
    .sts_data    (sts_data[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[1]),
    .cfg_err     (cfg_err[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .clear_start (clear_start),
    .busy        (bank_busy[1]),
    .clear_busy  (bank_clear_busy[1])
  );

  ipt_bank u_bank2 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .req0_valid  (req_valid[0][2]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][2]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[2]),
    .ans_port    (ans_port[2]),
    .ans_index   (ans_index[2]),
    .ans_status  (ans_status[2]),
    .ans_payload (ans_payload[2]),
    .hold        (bank_hold[2]),
    .cmd_valid   (cmd_valid[2]),
    .cmd_ready   (cmd_ready[2]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[2]),
    .sts_data    (sts_data[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[2]),
    .cfg_err     (cfg_err[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .clear_start (clear_start),
    .busy        (bank_busy[2]),
    .clear_busy  (bank_clear_busy[2])
  );

  ipt_bank u_bank3 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .req0_valid  (req_valid[0][3]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][3]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[3]),
    .ans_port    (ans_port[3]),
    .ans_index   (ans_index[3]),
    .ans_status  (ans_status[3]),
    .ans_payload (ans_payload[3]),
    .hold        (bank_hold[3]),
    .cmd_valid   (cmd_valid[3]),
    .cmd_ready   (cmd_ready[3]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[3]),
    .sts_data    (sts_data[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[3]),
    .cfg_err     (cfg_err[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .clear_start (clear_start),
    .busy        (bank_busy[3]),
    .clear_busy  (bank_clear_busy[3])
  );

  ipt_bank u_bank4 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .req0_valid  (req_valid[0][4]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][4]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[4]),
    .ans_port    (ans_port[4]),
    .ans_index   (ans_index[4]),
    .ans_status  (ans_status[4]),
    .ans_payload (ans_payload[4]),
    .hold        (bank_hold[4]),
    .cmd_valid   (cmd_valid[4]),
    .cmd_ready   (cmd_ready[4]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[4]),
    .sts_data    (sts_data[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[4]),
    .cfg_err     (cfg_err[4]),
    .cfg_rdata   (cfg_rdata[4]),
    .clear_start (clear_start),
    .busy        (bank_busy[4]),
    .clear_busy  (bank_clear_busy[4])
  );

  ipt_bank u_bank5 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .req0_valid  (req_valid[0][5]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][5]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[5]),
    .ans_port    (ans_port[5]),
    .ans_index   (ans_index[5]),
    .ans_status  (ans_status[5]),
    .ans_payload (ans_payload[5]),
    .hold        (bank_hold[5]),
    .cmd_valid   (cmd_valid[5]),
    .cmd_ready   (cmd_ready[5]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[5]),
    .sts_data    (sts_data[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[5]),
    .cfg_err     (cfg_err[5]),
    .cfg_rdata   (cfg_rdata[5]),
    .clear_start (clear_start),
    .busy        (bank_busy[5]),
    .clear_busy  (bank_clear_busy[5])
  );

  ipt_bank u_bank6 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .req0_valid  (req_valid[0][6]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][6]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[6]),
    .ans_port    (ans_port[6]),
    .ans_index   (ans_index[6]),
    .ans_status  (ans_status[6]),
    .ans_payload (ans_payload[6]),
    .hold        (bank_hold[6]),
    .cmd_valid   (cmd_valid[6]),
    .cmd_ready   (cmd_ready[6]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[6]),
    .sts_data    (sts_data[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[6]),
    .cfg_err     (cfg_err[6]),
    .cfg_rdata   (cfg_rdata[6]),
    .clear_start (clear_start),
    .busy        (bank_busy[6]),
    .clear_busy  (bank_clear_busy[6])
  );

  ipt_bank u_bank7 (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .req0_valid  (req_valid[0][7]),
    .req0_key    (req_key[0]),
    .req0_bucket0(req_bucket0[0]),
    .req0_bucket1(req_bucket1[0]),
    .req0_index  (req_index[0]),
    .req1_valid  (req_valid[1][7]),
    .req1_key    (req_key[1]),
    .req1_bucket0(req_bucket0[1]),
    .req1_bucket1(req_bucket1[1]),
    .req1_index  (req_index[1]),
    .ans_valid   (ans_valid[7]),
    .ans_port    (ans_port[7]),
    .ans_index   (ans_index[7]),
    .ans_status  (ans_status[7]),
    .ans_payload (ans_payload[7]),
    .hold        (bank_hold[7]),
    .cmd_valid   (cmd_valid[7]),
    .cmd_ready   (cmd_ready[7]),
    .cmd_op      (cmd_op),
    .cmd_key     (cmd_key),
    .cmd_payload (cmd_payload),
    .sts_valid   (sts_valid[7]),
    .sts_data    (sts_data[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack[7]),
    .cfg_err     (cfg_err[7]),
    .cfg_rdata   (cfg_rdata[7]),
    .clear_start (clear_start),
    .busy        (bank_busy[7]),
    .clear_busy  (bank_clear_busy[7])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
