// Scan shift through every chain of the bled_ipt netlist, the banks' chains included

`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = ipt_pkg::SCAN_CHAINS;
  localparam int MGMT_CHAIN = CHAINS - 1;
  localparam int COMPARED = 64;

  logic              tick;
  logic              clk_run;
  logic              mgmt_run;
  logic              clk;
  logic              mgmt_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bled_ipt dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .mgmt_clk  (mgmt_clk),
    .mgmt_rst_n(1'b0),
    .test_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // 100 MHz shift clocks
  // The two clocks run one at a time, so a chain that mixes them stops where it crosses.
  initial begin
    tick = 1'b0;
    forever #5 tick = ~tick;
  end

  assign clk = tick & clk_run;
  assign mgmt_clk = tick & mgmt_run;

  int length [CHAINS];
  int given;
  logic [CHAINS-1:0] inverted;
  int compared [CHAINS];
  int mismatches [CHAINS];
  logic [CHAINS-1:0] history [$];
  logic [CHAINS-1:0] taken;
  logic              expected;

  function automatic bit in_phase(int chain, bit management);
    return (chain == MGMT_CHAIN) == management;
  endfunction

  // Drive a new bit before each rising edge and read what the previous edge brought out.
  // A chain of length L shows the bit taken L edges earlier, inverted when L is odd.
  task automatic shift(bit management);
    int longest;
    int cycles;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (in_phase(c, management) && length[c] > longest) begin
        longest = length[c];
      end
    end
    cycles = longest + COMPARED;
    history.delete();

    @(negedge tick);
    clk_run = !management;
    mgmt_run = management;
    for (int k = 0; k < cycles; k++) begin
      @(negedge tick);
      if (k > 0) begin
        for (int c = 0; c < CHAINS; c++) begin
          if (in_phase(c, management) && k >= length[c]) begin
            taken = history[k - length[c]];
            expected = taken[c] ^ inverted[c];
            compared[c]++;
            if (scan_out[c] !== expected) begin
              mismatches[c]++;
              if (mismatches[c] <= 3) begin
                $display("chain %0d: cycle %0d read %b, expected %b", c, k, scan_out[c], expected);
              end
            end
          end
        end
      end
      scan_in = {$urandom, $urandom};
      history.push_back(scan_in);
    end
    clk_run = 1'b0;
    mgmt_run = 1'b0;
  endtask

  initial begin
    clk_run = 1'b0;
    mgmt_run = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), given) || given < 1) begin
        $display("FAIL: no +length%0d for chain %0d", c, c);
        $finish;
      end
      length[c] = given;
      inverted[c] = length[c] % 2;
      compared[c] = 0;
      mismatches[c] = 0;
    end

    scan_en = 1'b1;
    scan_in = '0;

    shift(1'b0);
    shift(1'b1);

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] >= COMPARED) begin
        $display("PASS: chain %0d, %0d flops, %0d bits compared", c, length[c], compared[c]);
      end else begin
        $display("FAIL: chain %0d, %0d flops, %0d of %0d bits wrong", c, length[c], mismatches[c],
                 compared[c]);
      end
    end
    $finish;
  end

endmodule
