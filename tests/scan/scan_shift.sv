// Shifts random bits through every scan chain and compares each output with its input delayed by the chain's length.
`timescale 1ns/1ps
module scan_shift #(
  parameter int CHAINS = 10,
  parameter int WINDOW = 200,  // bits compared on each chain after its first bit arrives
  parameter int MOST = 4096
) (
  input  logic [1:0]        clock,  // clk, ring_clk
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  int   length [CHAINS];
  bit   inverted [CHAINS];
  int   domain [CHAINS];
  int   cycles [2];
  bit   sent [CHAINS][MOST];
  logic seen [CHAINS][MOST];
  bit   finished [2];

  function automatic void stop(string why);
    $display("SCAN FAIL %s", why);
    $fatal(1);
  endfunction

  // CHAIN LIST
  initial begin
    string path;
    int    file, index, chain_length, chain_inverted, chain_clock, longest [2];
    if (!$value$plusargs("chains=%s", path)) stop("no +chains list");
    file = $fopen(path, "r");
    if (file == 0) stop({"cannot read ", path});
    longest = '{-1, -1};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %d", index, chain_length, chain_inverted, chain_clock) != 4 || index != chain)
        stop($sformatf("chain list %s ends at chain %0d", path, chain));
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      domain[chain] = chain_clock < 0 ? 0 : chain_clock;
      longest[domain[chain]] = chain_length > longest[domain[chain]] ? chain_length : longest[domain[chain]];
    end
    $fclose(file);
    foreach (cycles[clock_index]) begin
      cycles[clock_index] = longest[clock_index] < 0 ? 0 : longest[clock_index] + WINDOW;
      if (cycles[clock_index] > MOST) stop($sformatf("a chain of %0d flops is over %0d", longest[clock_index], MOST - WINDOW));
    end
  end

  // SHIFT
  // Each domain samples its outputs and then drives new inputs on the falling
  // edge, half a period away from the edge at which the flops capture.
  for (genvar clock_index = 0; clock_index < 2; clock_index++) begin : g_domain
    initial begin
      #1;
      for (int cycle = 0; cycle < cycles[clock_index]; cycle++) begin
        @(negedge clock[clock_index]);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (domain[chain] != clock_index) continue;
          seen[chain][cycle] = scan_out[chain];
          sent[chain][cycle] = $urandom;
          scan_in[chain] = sent[chain][cycle];
        end
      end
      finished[clock_index] = 1;
    end
  end

  // COMPARISON
  function automatic bit shifts(int chain, int delay, bit invert);
    for (int cycle = delay; cycle < cycles[domain[chain]]; cycle++)
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert)) return 0;
    return 1;
  endfunction

  // Every flop and scan_in start unknown, so a chain's output stays unknown
  // until its first bit arrives.
  initial begin
    int failed, flops, shortest, longest;
    string found;
    wait (finished[0] && finished[1]);
    shortest = MOST;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0 && shifts(chain, length[chain], inverted[chain]) && $isunknown(seen[chain][length[chain] - 1])) begin
        flops += length[chain];
        shortest = length[chain] < shortest ? length[chain] : shortest;
        longest = length[chain] > longest ? length[chain] : longest;
        continue;
      end
      failed++;
      found = "no delay of either polarity matches";
      for (int delay = 0; delay <= cycles[domain[chain]] - WINDOW; delay++)
        for (int invert = 0; invert < 2; invert++)
          if (shifts(chain, delay, invert)) found = $sformatf("shifts by %0d, %0sinverted", delay, invert ? "" : "not ");
      if (length[chain] <= 0) begin
        $display("SCAN chain %0d, not traced, %s", chain, found);
        continue;
      end
      for (int cycle = length[chain]; cycle < cycles[domain[chain]]; cycle++)
        if ($isunknown(seen[chain][cycle])) begin
          found = {found, $sformatf(", %b on scan_out at cycle %0d", seen[chain][cycle], cycle)};
          break;
        end
      if (!$isunknown(seen[chain][length[chain] - 1]))
        found = {found, $sformatf(", scan_out known at cycle %0d, before its first bit", length[chain] - 1)};
      $display("SCAN chain %0d of %0d flops, %0sinverted, %s", chain, length[chain], inverted[chain] ? "" : "not ", found);
    end
    if (failed) $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS %0d chains, %0d flops, %0d to %0d a chain, %0d shift cycles on clk%s",
                  CHAINS, flops, shortest, longest, cycles[0], cycles[1] ? $sformatf(" and %0d on ring_clk", cycles[1]) : "");
    $finish;
  end

endmodule
