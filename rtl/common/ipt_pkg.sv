// Shared widths, field positions, codes and register offsets

package ipt_pkg;

  // sizes
  localparam int KEY_W = 48;
  localparam int TAG_W = 16;
  localparam int PAYLOAD_W = 38;
  localparam int FRAME_W = 20;
  localparam int NODE_W = 12;
  localparam int ATTR_W = 6;
  localparam int BANKS = 8;
  localparam int BANK_W = 3;
  localparam int BUCKETS = 256;
  localparam int BUCKET_W = 8;
  localparam int INDEX_W = 5;
  localparam int LOG_ENTRIES = 8;
  localparam int LOG_W = 3;
  localparam int MOVE_LIMIT = 32;
  localparam int MOVES_W = 6;
  localparam int HASH_ROWS = 19;
  localparam int BANK_MATRIX_ROWS = 16;
  localparam int BANK_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 9;
  localparam int SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TOP_SCAN_CHAINS;
  localparam int PASS_W = 576;

  // slot and row layout
  localparam int SLOT_DATA_W = 88;
  localparam int CHECK_W = 8;
  localparam int SLOT_W = 96;
  localparam int ROW_W = 192;
  localparam int WORD_W = 64;
  localparam int SLOT_VALID = 0;
  localparam int SLOT_KEY_LSB = 1;
  localparam int SLOT_PAYLOAD_LSB = 49;

  // payload fields
  localparam int PAYLOAD_FRAME_LSB = 0;
  localparam int PAYLOAD_NODE_LSB = 20;
  localparam int PAYLOAD_ATTR_LSB = 32;

  // lookup request and response fields
  localparam int REQ_W = 64;
  localparam int REQ_TAG_LSB = 48;
  localparam int RSP_W = 56;
  localparam int RSP_STATUS_LSB = 38;
  localparam int RSP_TAG_LSB = 40;

  // update command and status fields
  localparam int CMD_W = 128;
  localparam int CMD_PAYLOAD_LSB = 48;
  localparam int CMD_OP_LSB = 120;
  localparam int STS_W = 16;
  localparam int STS_MOVES_LSB = 4;
  localparam int STS_BANK_LSB = 10;
  localparam int STS_UNCORR_BIT = 13;

  // lookup status
  localparam logic [1:0] LK_MISS = 2'b00;
  localparam logic [1:0] LK_HIT = 2'b01;
  localparam logic [1:0] LK_UNCORRECTABLE = 2'b10;

  // update opcodes
  localparam logic [1:0] OP_INSERT = 2'b01;
  localparam logic [1:0] OP_DELETE = 2'b10;

  // update results
  localparam logic [3:0] RES_INSERTED = 4'd0;
  localparam logic [3:0] RES_UPDATED = 4'd1;
  localparam logic [3:0] RES_DELETED = 4'd2;
  localparam logic [3:0] RES_NOT_FOUND = 4'd3;
  localparam logic [3:0] RES_FAIL_MOVES = 4'd4;
  localparam logic [3:0] RES_FAIL_LOG_FULL = 4'd5;
  localparam logic [3:0] RES_FAIL_NO_VICTIM = 4'd6;
  localparam logic [3:0] RES_BAD_OPCODE = 4'd7;

  // top registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONFIG = 16'h000C;
  localparam logic [15:0] REG_LK0_COUNT = 16'h0010;
  localparam logic [15:0] REG_LK1_COUNT = 16'h0014;
  localparam logic [15:0] REG_UPD_COUNT = 16'h0018;
  localparam logic [15:0] REG_UPD_FAIL_COUNT = 16'h001C;
  localparam logic [15:0] REG_HASH_BASE = 16'h0100;
  localparam logic [15:0] REG_BANK_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4950_5401;

  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_CLEAR = 1;
  localparam int STATUS_ENABLED = 0;
  localparam int STATUS_CLEAR_BUSY = 1;
  localparam int STATUS_CLEAR_NEEDED = 2;
  localparam int STATUS_IDLE = 3;
  localparam int STATUS_ENABLE_REFUSED = 8;
  localparam int STATUS_MATRIX_REFUSED = 9;

  // bank configuration space
  localparam logic [7:0] BANK_STATUS = 8'h00;
  localparam logic [7:0] BANK_ERR_INJ = 8'h04;
  localparam logic [7:0] BANK_CORR_COUNT = 8'h08;
  localparam logic [7:0] BANK_UNCORR_COUNT = 8'h0C;
  localparam logic [7:0] BANK_LOOKUP_COUNT = 8'h10;
  localparam logic [7:0] BANK_HIT_COUNT = 8'h14;
  localparam logic [7:0] BANK_HL_SELECT = 8'h20;
  localparam logic [7:0] BANK_HL_STATUS = 8'h24;
  localparam logic [7:0] BANK_HL_DATA0 = 8'h28;
  localparam logic [7:0] BANK_HL_DATA1 = 8'h2C;
  localparam logic [7:0] BANK_HL_DATA2 = 8'h30;
  localparam logic [7:0] BANK_HL_RELEASE = 8'h34;
  localparam logic [7:0] BANK_MAT_BASE = 8'h80;

  // hash matrix rows after reset: 0..2 bank, 3..10 T0 bucket, 11..18 T1 bucket
  function automatic logic [KEY_W-1:0] hash_row_reset(input integer row);
    logic [KEY_W-1:0] value;
    case (row)
      0: value = 48'hf5d11d50750f;
      1: value = 48'hdb3b6486a929;
      2: value = 48'hc22afc34e72c;
      3: value = 48'h9a167e635bf8;
      4: value = 48'h4694842ac221;
      5: value = 48'h501a07de3d91;
      6: value = 48'hae4edbb032dd;
      7: value = 48'h849fbdd89f1e;
      8: value = 48'h00f62b72e3bb;
      9: value = 48'hdde58fe14ee0;
      10: value = 48'h34800000f66a;
      11: value = 48'hdea91521ab2a;
      12: value = 48'h3b13f99a4911;
      13: value = 48'hfa70b8c41c42;
      14: value = 48'h4e4cb2f6f30e;
      15: value = 48'h4dbde76a23d6;
      16: value = 48'h342180caca22;
      17: value = 48'hccb7f7e883bf;
      18: value = 48'h998da382e8c3;
      default: value = '0;
    endcase
    return value;
  endfunction

  // Hsiao column of data bit i: weight-3 codes in increasing order, then weight-5
  function automatic logic [CHECK_W-1:0] hsiao_column(input integer bit_index);
    logic [CHECK_W-1:0] column;
    integer found;
    integer weight;
    integer code;
    column = '0;
    found = 0;
    for (weight = 3; weight <= 5; weight = weight + 2) begin
      for (code = 0; code < 256; code = code + 1) begin
        if ($countones(code[CHECK_W-1:0]) == weight) begin
          if (found == bit_index) begin
            column = code[CHECK_W-1:0];
          end
          found = found + 1;
        end
      end
    end
    return column;
  endfunction

endpackage
