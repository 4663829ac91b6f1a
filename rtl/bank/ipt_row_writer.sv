// Write data of one row from the corrected copy with one slot replaced

module ipt_row_writer
  import ipt_pkg::*;
(
  input  logic                               clear_write,
  input  logic                               write_table,
  input  logic                               write_slot,
  input  logic [SLOT_DATA_W-1:0]             write_data,
  input  logic [CHECK_W-1:0]                 write_check,
  input  logic [3:0][SLOT_DATA_W-1:0]        row_data,
  input  logic [3:0][CHECK_W-1:0]            row_check,
  input  logic [3:0]                         row_uncorrectable,

  input  logic                               inject_arm,
  input  logic                               inject_table,
  input  logic                               inject_slot,
  input  logic [6:0]                         inject_bit_a,
  input  logic [6:0]                         inject_bit_b,
  input  logic                               inject_b_enable,

  output logic [ROW_W-1:0]                   row_code
);

  // An uncorrectable slot keeps its raw data and gets these check bits
  // inverted, so that it decodes as uncorrectable again.
  localparam logic [CHECK_W-1:0] UNCORRECTABLE_MARK = 8'b0000_0011;

  logic [1:0][SLOT_W-1:0] slot_code;
  logic [SLOT_DATA_W-1:0] new_data;
  logic [CHECK_W-1:0]     new_check;
  logic                   inject;
  logic [SLOT_W-1:0]      flip;

  // A clear writes zero data into both slots, which encodes to all zero.
  assign new_data = clear_write ? '0 : write_data;
  assign new_check = clear_write ? '0 : write_check;
  assign inject = inject_arm & (inject_table == write_table) & ~clear_write;

  for (genvar i = 0; i < SLOT_W; i++) begin : g_flip
    assign flip[i] = (inject_bit_a == 7'(i)) | (inject_b_enable & (inject_bit_b == 7'(i)));
  end

  // Check bits come with the data, from the decoders for kept slots and from
  // the engine for the new entry, so no encoder sits in this path.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic                   replace;
    logic [SLOT_DATA_W-1:0] data;
    logic [CHECK_W-1:0]     check;
    logic                   keep_uncorrectable;
    logic [SLOT_W-1:0]      slot_flip;

    assign replace = clear_write | (write_slot == 1'(s));
    assign data = replace ? new_data : row_data[{write_table, 1'(s)}];
    assign keep_uncorrectable = ~replace & row_uncorrectable[{write_table, 1'(s)}];
    assign check = replace ? new_check : row_check[{write_table, 1'(s)}];

    // Both tables share the write data, since the engine writes one table
    // at a time and a clear writes zeros to both. A kept uncorrectable slot
    // takes no injection, because one more inverted bit can turn its mark
    // into a correctable syndrome.
    assign slot_flip = (inject & (inject_slot == 1'(s)) & ~keep_uncorrectable) ? flip : '0;
    assign slot_code[s] = {check ^ (keep_uncorrectable ? UNCORRECTABLE_MARK : '0), data} ^ slot_flip;
  end

  assign row_code = {slot_code[1], slot_code[0]};

endmodule
