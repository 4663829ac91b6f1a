// Table clear that writes every row of both tables empty after reset and on request

module ipt_table_clear
  import ipt_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                clear_request,
  output logic                clear_busy,
  output logic                clear_data,
  output logic                clear_running,
  output logic                clear_first,
  output logic [BUCKET_W-1:0] clear_address
);

  logic last_row;

  assign last_row = &clear_address;
  assign clear_running = clear_busy & ~last_row;
  assign clear_first = clear_busy & (clear_address == '0);

  // The reset value starts the clear that follows every core reset. A copy
  // of the busy flag zeroes the write data, which keeps that wide load off
  // the macro control path.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_busy <= 1'b1;
      clear_data <= 1'b1;
    end else begin
      clear_busy <= clear_request | clear_running;
      clear_data <= clear_request | clear_running;
    end
  end

  // The row counter wraps to zero on the last row, so a clear always starts
  // at row 0 and the request need not reach the counter.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_address <= '0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 1'b1;
    end
  end

endmodule
