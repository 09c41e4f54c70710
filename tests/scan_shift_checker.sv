`timescale 1ns / 1ps
// Shifts a random pattern through every scan chain and checks that each chain returns it after exactly its length.
module scan_shift_checker #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int EXTRA_SHIFTS = 64;

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][$];
  int          early [CHAINS];       // known values before the pattern can have arrived
  int          wrong [CHAINS];
  int          compared [CHAINS];

  initial begin
    int unsigned longest;
    int unsigned shifts;
    int unsigned value;
    int          failed;

    // CHAIN LENGTHS
    longest = 0;
    failed = 0;
    if (!$value$plusargs("chains=%d", value) || value != CHAINS) begin
      $error("SCAN SHIFT FAIL: the chain list gives %0d chains, the design has %0d", value, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] == 0 ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $error("SCAN SHIFT FAIL: no length or inversion for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    shifts = 2 * longest + EXTRA_SHIFTS;

    // SHIFT
    // The input changes at each falling edge and is unknown before the first,
    // so at the falling edge s the output of a chain of length n is bit s - n
    // for s >= n, and unknown before.
    scan_in = 'x;
    for (int unsigned shift = 0; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - length[chain]] ^ inverted[chain])) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("chain %0d: shift %0d gives %b, %b expected", chain, shift, scan_out[chain],
                       pattern[chain][shift - length[chain]] ^ inverted[chain]);
            end
          end
        end
        pattern[chain].push_back(1'($urandom));
        scan_in[chain] = pattern[chain][shift];
      end
    end

    // RESULT
    // The flops start unknown, so a known output before the chain's length
    // means a shorter chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d of %0d flops (%0s), %0d bits compared, %0d wrong, %0d known too early", chain,
               length[chain], inverted[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain],
               early[chain]);
      if (wrong[chain] != 0 || early[chain] != 0 || compared[chain] < length[chain] + EXTRA_SHIFTS) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
