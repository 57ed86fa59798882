module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int SHIFTS = 2 * LONGEST + 8;
  localparam int REPORTED = 10;

  logic gpu_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic gpu_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  `include "scan_dut.svh"

  // both clocks shift together at 100 MHz
  always #(SHIFT_PERIOD / 2) begin
    gpu_clk = ~gpu_clk;
    fabric_clk = ~fabric_clk;
  end

  bit pattern [CHAINS][SHIFTS];
  int mismatches [CHAINS];
  int early [CHAINS];

  // xorshift per chain, so that neighbouring chains carry different bits
  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state = 32'h9e37_79b9 ^ (chain + 1) * 32'h0101_0101;
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  endfunction

  // After n edges a chain of length L shows the bit shifted in at edge n - L, and
  // nothing known before that, because every flop starts unknown.
  task automatic compare(int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen = scan_out[SCAN_OUT[chain]];
      if (edges < LENGTH[chain]) begin
        if (!$isunknown(seen)) begin
          early[chain]++;
          if (early[chain] <= REPORTED) begin
            $error("scan_shift_tb: chain %0d shows %b after %0d edges, before its %0d flops are filled",
                   chain, seen, edges, LENGTH[chain]);
          end
        end
      end else begin
        logic expected = pattern[chain][edges - LENGTH[chain]] ^ INVERTED[chain];
        if (seen !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED) begin
            $error("scan_shift_tb: chain %0d shows %b after %0d edges, expected %b", chain, seen, edges, expected);
          end
        end
      end
    end
  endtask

  initial $timeformat(-9, 1, " ns", 0);

  int failed = 0;

  initial begin
    make_patterns();

    for (int edges = 0; edges < SHIFTS; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[SCAN_IN[chain]] = pattern[chain][edges];
      end
      @(posedge gpu_clk);
      @(negedge gpu_clk);
      compare(edges + 1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift_tb: chain %0d, scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d bits compared, %0d early, %0d wrong",
               chain, SCAN_IN[chain], SCAN_OUT[chain], LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted",
               SHIFTS - LENGTH[chain] + 1, early[chain], mismatches[chain]);
      if (early[chain] != 0 || mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan_shift_tb: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan_shift_tb: PASS, %0d chains, %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule
