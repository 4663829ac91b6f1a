// One 256x64 table macro with its read register

module ipt_sram
  import ipt_pkg::*;
(
  input  logic                clk,
  input  logic                read_clk,
  input  logic                select,
  input  logic                write,
  input  logic [BUCKET_W-1:0] address,
  input  logic [WORD_W-1:0]   write_data,
  output logic [WORD_W-1:0]   read_data
);

  logic [WORD_W-1:0] macro_out;

  fakeram_256x64 u_macro (
    .rd_out (macro_out),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (select)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_out;
  end

endmodule
