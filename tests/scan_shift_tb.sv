// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_HALF_PERIOD_NS = 20.0;

  logic clk;
  logic cfg_clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int length [CHAINS];
  bit inverted [CHAINS];
  int phase_cycles;
  int total_cycles;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int measured [CHAINS];
  int failures;
  bit stream [CHAINS][];

  sea dut (
    .clk(clk),
    .rst_n(1'b1),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .err_valid(1'b0),
    .err_ready(),
    .err_x(14'h0),
    .err_y(14'h0),
    .err_focus(14'h0),
    .err_field_start(1'b0),
    .err_field_end(1'b0),
    .res_valid(),
    .res_ready(1'b1),
    .res_data(),
    .sp_in(128'h0),
    .sp_out(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, in phase
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #SHIFT_HALF_PERIOD_NS;
      clk = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // Fill each chain's input stream: zeros to flush, a walking one, an alternating run, then an LFSR run
  function automatic void fill_stream(int chain);
    logic [15:0] lfsr;
    stream[chain] = new[total_cycles];
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle < phase_cycles) begin
        stream[chain][cycle] = 1'b0;
      end else if (cycle < 2 * phase_cycles) begin
        stream[chain][cycle] = cycle == phase_cycles + chain;
      end else if (cycle < 3 * phase_cycles) begin
        stream[chain][cycle] = 1'((cycle + chain) % 2);
      end else begin
        stream[chain][cycle] = lfsr[0];
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      end
    end
  endfunction

  initial begin
    int longest;
    int cycle;
    int source;
    logic expected;
    string name;
    int flops;
    int bits;

    // Read the chain lengths that the netlist trace found
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $display("SCAN SHIFT FAIL: no +chain_length_%0d", chain);
        $finish;
      end
      name = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) inverted[chain] = 1'b0;
      if (length[chain] > longest) longest = length[chain];
      compared[chain] = 0;
      mismatched[chain] = 0;
      measured[chain] = -1;
    end
    phase_cycles = longest + 16;
    total_cycles = 4 * phase_cycles + longest;
    for (int chain = 0; chain < CHAINS; chain++) fill_stream(chain);
    $display("shifting %0d cycles at 40 ns, runs of %0d bits, longest chain %0d", total_cycles, phase_cycles,
             longest);

    // Shift, with inputs set and outputs sampled at the falling edge
    scan_in = '0;
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured[chain] < 0 && cycle >= phase_cycles + chain && scan_out[chain] === 1'b1) begin
          measured[chain] = cycle - (phase_cycles + chain) + 1;
        end
        source = cycle - length[chain] + 1;
        if (source < 0) continue;
        expected = stream[chain][source] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatched[chain] < 4) begin
            $display("chain %0d: cycle %0d gave %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatched[chain]++;
        end
      end
      if (cycle % 500 == 499) $display("shifted %0d of %0d cycles", cycle + 1, total_cycles);
    end

    // Report each chain and the verdict
    failures = 0;
    flops = 0;
    bits = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      bits += compared[chain];
      if (mismatched[chain] != 0 || measured[chain] != length[chain]) failures++;
      $display("chain %0d: %s, %0d flops traced, walking one out after %s edges, %0d of %0d bits wrong", chain,
               (mismatched[chain] == 0 && measured[chain] == length[chain]) ? "pass" : "FAIL", length[chain],
               measured[chain] < 0 ? "no" : $sformatf("%0d", measured[chain]), mismatched[chain], compared[chain]);
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits compared over %0d cycles", CHAINS, flops, bits,
               total_cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
