// Scan capture against a functional reference

`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int CONFIG_CHAIN = 7;
  localparam real HALF_PERIOD_NS = 20.0;

  // Functional inputs, the same for both copies
  logic         err_valid;
  logic [13:0]  err_x;
  logic [13:0]  err_y;
  logic [13:0]  err_focus;
  logic         err_field_start;
  logic         err_field_end;
  logic         res_ready;
  logic [127:0] sp_in;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;

  // Clocks and test controls of each copy
  logic       capture_clk;
  logic       capture_cfg_clk;
  logic       capture_scan_en;
  logic       capture_scan_mode;
  logic [7:0] capture_scan_in;
  logic [7:0] capture_scan_out;
  logic       reference_clk;
  logic       reference_cfg_clk;
  logic       reference_scan_en;
  logic       reference_scan_mode;
  logic [7:0] reference_scan_out;

  // Flip-flops in chain order, as the chain trace lists them
  int    chain_of [$];
  int    position_of [$];
  string flop_name [$];
  bit    inverted_before [$];
  int    first_flop [CHAINS];
  int    length [CHAINS];
  bit    chain_inverted [CHAINS];
  int    chains_found;

  // State of every flip-flop, by its index in the trace
  logic loaded [];
  logic reference_state [];
  logic old_state [];
  logic capture_state [];
  logic reference_data [];
  logic core_data_before [];
  logic config_data_before [];
  logic expected_out [];

  // Counts over all patterns
  int load_failures;
  int reference_failures;
  int unknown;
  int races;
  int memory_failures;
  int compared [CHAINS];
  int mismatched [CHAINS];
  int captured_wrong [CHAINS];
  int changed [CHAINS];
  bit ever_changed [];
  bit synchronizer [];

  longint unsigned random_state;

  // The capture copy is loaded and unloaded through the chains
  sea capture (
    .clk(capture_clk),
    .rst_n(1'b1),
    .cfg_clk(capture_cfg_clk),
    .cfg_rst_n(1'b1),
    .err_valid(err_valid),
    .err_ready(),
    .err_x(err_x),
    .err_y(err_y),
    .err_focus(err_focus),
    .err_field_start(err_field_start),
    .err_field_end(err_field_end),
    .res_valid(),
    .res_ready(res_ready),
    .res_data(),
    .sp_in(sp_in),
    .sp_out(),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(capture_scan_en),
    .scan_mode(capture_scan_mode),
    .scan_in(capture_scan_in),
    .scan_out(capture_scan_out)
  );

  // The reference copy is loaded directly and clocked in functional mode
  sea reference (
    .clk(reference_clk),
    .rst_n(1'b1),
    .cfg_clk(reference_cfg_clk),
    .cfg_rst_n(1'b1),
    .err_valid(err_valid),
    .err_ready(),
    .err_x(err_x),
    .err_y(err_y),
    .err_focus(err_focus),
    .err_field_start(err_field_start),
    .err_field_end(err_field_end),
    .res_valid(),
    .res_ready(res_ready),
    .res_data(),
    .sp_in(sp_in),
    .sp_out(),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(reference_scan_en),
    .scan_mode(reference_scan_mode),
    .scan_in(8'h00),
    .scan_out(reference_scan_out)
  );

  function automatic void add_chain(int chain, bit inverted);
    first_flop[chain] = chain_of.size();
    length[chain] = 0;
    chain_inverted[chain] = inverted;
    chains_found++;
  endfunction

  function automatic void add_flop(int chain, string name, bit inverted);
    chain_of.push_back(chain);
    position_of.push_back(length[chain]);
    flop_name.push_back(name);
    inverted_before.push_back(inverted);
    length[chain]++;
  endfunction

  // Draw from a 64-bit xorshift generator
  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void report_memory(string name, int differences);
    if (differences != 0) begin
      $display("%s: %0d words or read registers differ after the capture", name, differences);
      memory_failures++;
    end
  endfunction

  `include "scan_flops.svh"

  // Pulse the chosen clocks of the chosen copies together, half a period after the inputs change
  task automatic pulse(bit capture_core, bit capture_config, bit reference_core, bit reference_config);
    #HALF_PERIOD_NS;
    capture_clk = capture_core;
    capture_cfg_clk = capture_config;
    reference_clk = reference_core;
    reference_cfg_clk = reference_config;
    #HALF_PERIOD_NS;
    capture_clk = 1'b0;
    capture_cfg_clk = 1'b0;
    reference_clk = 1'b0;
    reference_cfg_clk = 1'b0;
  endtask

  // Shift all chains once per cycle, unloading the last pattern while loading the next
  task automatic shift_chains(int pattern, bit unload, bit load);
    int index;
    int position;
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
    end
    capture_scan_en = 1'b1;
    capture_scan_mode = 1'b1;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = length[chain] - 1 - cycle;
        if (unload && position >= 0) begin
          index = first_flop[chain] + position;
          compared[chain]++;
          if ((capture_scan_out[chain] ^ chain_inverted[chain] ^ inverted_before[index]) !== expected_out[index]) begin
            if (mismatched[chain] < 4) begin
              $display("pattern %0d, chain %0d flop %0d %s: unloaded %b, expected %b", pattern - 1, chain,
                       position, flop_name[index], capture_scan_out[chain] ^ chain_inverted[chain]
                       ^ inverted_before[index], expected_out[index]);
            end
            mismatched[chain]++;
          end
        end
        position = longest - 1 - cycle;
        capture_scan_in[chain] = 1'b0;
        if (load && position < length[chain]) begin
          index = first_flop[chain] + position;
          capture_scan_in[chain] = loaded[index] ^ inverted_before[index];
        end
      end
      pulse(1'b1, 1'b1, 1'b0, 1'b0);
    end
    capture_scan_in = '0;
  endtask

  // Draw one pattern and load it directly into the reference
  task automatic load_reference();
    int flops;

    flops = flop_name.size();
    reference_scan_en = 1'b1;
    reference_scan_mode = 1'b1;
    for (int index = 0; index < flops; index++) loaded[index] = (next_random() & 1) | synchronizer[index];

    // Force each flip-flop's data input inside its cell for one edge of both clocks, with every gate open
    force_reference_state();
    pulse(1'b0, 1'b0, 1'b1, 1'b1);
    #HALF_PERIOD_NS;
    release_reference_state();
  endtask

  // Capture once in both copies and judge the reference's next state
  task automatic capture_once(int pattern);
    int flops;

    // See that both copies hold the loaded state
    flops = flop_name.size();
    read_state();
    for (int index = 0; index < flops; index++) begin
      if (capture_state[index] !== loaded[index]) begin
        if (load_failures < 4) begin
          $display("pattern %0d, chain %0d flop %0d %s: shifted in %b, loaded %b", pattern, chain_of[index],
                   position_of[index], flop_name[index], capture_state[index], loaded[index]);
        end
        load_failures++;
      end
      if (reference_state[index] !== loaded[index]) begin
        if (reference_failures < 4) begin
          $display("pattern %0d, reference %s: holds %b, loaded %b", pattern, flop_name[index],
                   reference_state[index], loaded[index]);
        end
        reference_failures++;
      end
    end

    old_state = reference_state;

    // Set the functional inputs, and give both copies the same SRAM contents and read registers
    // The capture copy is in the capture mode (scan_en low, scan_mode high), the reference in the
    // functional mode (both low).
    {err_valid, err_field_start, err_field_end, res_ready, reg_req, reg_we} = next_random();
    {err_x, err_y, err_focus} = next_random();
    sp_in = {next_random(), next_random()};
    {reg_addr, reg_wdata} = next_random();
    capture_scan_en = 1'b0;
    reference_scan_en = 1'b0;
    reference_scan_mode = 1'b0;
    fill_memories();
    #(2 * HALF_PERIOD_NS);

    // Pulse clk once in both copies, then cfg_clk once
    // The two clocks are asynchronous, so their edges come one after the other, in the same order in
    // both copies. A common edge would leave every crossing to the event order of the simulator.
    sample_reference_data();
    core_data_before = reference_data;
    pulse(1'b1, 1'b0, 1'b1, 1'b0);
    #HALF_PERIOD_NS;
    sample_reference_data();
    config_data_before = reference_data;
    pulse(1'b0, 1'b1, 1'b0, 1'b1);
    #HALF_PERIOD_NS;
    read_state();
    compare_memories();

    // Judge the reference's next state, and keep it for the unload
    // A next state that is neither the old state nor the data input before the edge would be a race
    // of the zero-delay simulation in the reference.
    for (int index = 0; index < flops; index++) begin
      int chain;
      logic data_before;
      chain = chain_of[index];
      data_before = chain == CONFIG_CHAIN ? config_data_before[index] : core_data_before[index];
      if ($isunknown(reference_state[index])) begin
        unknown++;
      end else if (reference_state[index] !== old_state[index] && reference_state[index] !== data_before) begin
        if (races < 4) begin
          $display("pattern %0d, reference %s: next state %b from %b, data input %b before the edge", pattern,
                   flop_name[index], reference_state[index], old_state[index], data_before);
        end
        races++;
      end
      if (reference_state[index] !== old_state[index]) begin
        changed[chain]++;
        ever_changed[index] = 1'b1;
      end
      if (capture_state[index] !== reference_state[index]) captured_wrong[chain]++;
    end
    expected_out = reference_state;
  endtask

  initial begin
    int seed;
    int patterns;
    int flops;
    int failures;
    int exercised [CHAINS];
    int held;

    capture_clk = 1'b0;
    capture_cfg_clk = 1'b0;
    reference_clk = 1'b0;
    reference_cfg_clk = 1'b0;
    capture_scan_en = 1'b1;
    capture_scan_mode = 1'b1;
    capture_scan_in = '0;
    reference_scan_en = 1'b1;
    reference_scan_mode = 1'b1;

    // Read the chains that the trace found
    chains_found = 0;
    describe_chains();
    flops = flop_name.size();
    if (chains_found != CHAINS || flops == 0) begin
      $display("SCAN CAPTURE FAIL: the trace lists %0d chains and %0d flops", chains_found, flops);
      $finish;
    end
    loaded = new[flops];
    reference_state = new[flops];
    old_state = new[flops];
    capture_state = new[flops];
    reference_data = new[flops];
    core_data_before = new[flops];
    config_data_before = new[flops];
    expected_out = new[flops];
    ever_changed = new[flops];

    // Hold both reset synchronizers released in every pattern
    // The reference runs with scan_mode low, so its resets come from these flops, while scan_mode
    // takes them straight from the ports in the capture copy.
    synchronizer = new[flops];
    held = 0;
    for (int index = 0; index < flops; index++) begin
      if (flop_name[index].substr(0, 12) == "u_core_reset." || flop_name[index].substr(0, 14) == "u_config_reset.") begin
        synchronizer[index] = 1'b1;
        held++;
        $display("loading %s with 1 in every pattern", flop_name[index]);
      end
    end
    if (held != 4) begin
      $display("SCAN CAPTURE FAIL: %0d reset synchronizer flops found, not 4", held);
      $finish;
    end

    // Seed the patterns
    if (!$value$plusargs("capture_seed=%d", seed) || !$value$plusargs("capture_patterns=%d", patterns)
        || patterns < 1) begin
      $display("SCAN CAPTURE FAIL: no +capture_seed or +capture_patterns");
      $finish;
    end
    $display("capture seed %0d, %0d patterns, %0d chains, %0d flops", seed, patterns, CHAINS, flops);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(next_random());

    load_failures = 0;
    reference_failures = 0;
    unknown = 0;
    races = 0;
    memory_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatched[chain] = 0;
      captured_wrong[chain] = 0;
      changed[chain] = 0;
      exercised[chain] = 0;
    end
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      if (pattern < patterns) load_reference();
      shift_chains(pattern, pattern > 0, pattern < patterns);
      if (pattern < patterns) capture_once(pattern);
      if (pattern % 8 == 7) $display("captured %0d of %0d patterns", pattern + 1, patterns);
    end

    // Report each chain and the verdict
    for (int index = 0; index < flops; index++) begin
      if (ever_changed[index]) exercised[chain_of[index]]++;
    end
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatched[chain] != 0) failures++;
      $display("chain %0d (%s): %s, %0d flops, %0d compared, %0d mismatched, %0d wrong before unloading, %0d changed by a capture, %0d flops changed at least once",
               chain, chain == CONFIG_CHAIN ? "cfg_clk" : "clk", mismatched[chain] == 0 ? "pass" : "FAIL",
               length[chain], compared[chain], mismatched[chain], captured_wrong[chain], changed[chain],
               exercised[chain]);
    end
    $display("load: %0d flops wrong in the capture copy, %0d in the reference", load_failures,
             reference_failures);
    $display("reference: %0d next states unknown, %0d raced; SRAM macros: %0d differ", unknown, races,
             memory_failures);
    if (load_failures != 0) begin
      $display("SCAN CAPTURE FAIL: %0d flops not loaded through the chains", load_failures);
    end else if (reference_failures != 0) begin
      $display("SCAN CAPTURE FAIL: %0d flops not loaded in the reference", reference_failures);
    end else if (unknown != 0 || races != 0) begin
      $display("SCAN CAPTURE FAIL: %0d unknown and %0d raced next states in the reference", unknown, races);
    end else if (failures != 0 || memory_failures != 0) begin
      $display("SCAN CAPTURE FAIL: %0d of %0d chains and %0d SRAM macros differ from the reference, seed %0d",
               failures, CHAINS, memory_failures, seed);
    end else begin
      $display("SCAN CAPTURE PASS: %0d chains, %0d flops compared in each of %0d patterns, seed %0d", CHAINS,
               flops, patterns, seed);
    end
    $finish;
  end

endmodule
