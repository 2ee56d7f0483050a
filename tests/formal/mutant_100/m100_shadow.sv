// Post-processor with the register of mutant 100 beside it

module m100_shadow (
  input  logic         clk,
  input  logic         reset_free,
  input  logic         stall_free,
  input  logic         sums_ready_free,
  input  logic [3:0]   sums_point_free,
  input  logic [98:0]  error_sums_free,
  input  logic [134:0] square_sums_free,
  input  logic [47:0]  ma_low_free,
  input  logic [47:0]  ma_high_free,
  input  logic [47:0]  msd_high_free,
  input  logic         res_ready_free
);

  // The formal steps sample clk, which is free, so any waveform of clk is covered

  // Drive every input from a register on clk, as the sequencer and the MAC array do
  logic         rst_n = 1'b0;
  logic         stall_post;
  logic         sums_ready;
  logic [3:0]   sums_point;
  logic [98:0]  error_sums;
  logic [134:0] square_sums;
  logic [47:0]  ma_low;
  logic [47:0]  ma_high;
  logic [47:0]  msd_high;
  logic         res_ready;

  // Reset the stall to 1 and the sums' tag to 0, and hold the sums while the stall holds
  always @(posedge clk) begin
    rst_n <= reset_free;
    ma_low <= ma_low_free;
    ma_high <= ma_high_free;
    msd_high <= msd_high_free;
    res_ready <= res_ready_free;
    if (!reset_free) begin
      stall_post <= 1'b1;
      sums_ready <= 1'b0;
    end else begin
      stall_post <= stall_free;
      if (!stall_post) begin
        sums_ready <= sums_ready_free;
        sums_point <= sums_point_free;
        error_sums <= error_sums_free;
        square_sums <= square_sums_free;
      end
    end
  end

  logic         res_valid;
  logic [95:0]  res_data;
  logic         lane_full;
  logic         lane_busy;
  logic [2:0]   fifo_count;
  logic         limit_event;

  sea_post u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .stall_post   (stall_post),
    .error_sums   (error_sums),
    .square_sums  (square_sums),
    .sums_ready   (sums_ready),
    .sums_point   (sums_point),
    .ma_low       (ma_low),
    .ma_high      (ma_high),
    .msd_high     (msd_high),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .lane_full    (lane_full),
    .lane_busy    (lane_busy),
    .fifo_count   (fifo_count),
    .limit_event  (limit_event)
  );

  // Load the mutant's focus square register as the mutant does, on sums_ready alone
  logic [44:0] mutant_square_q;
  logic [44:0] original_square;
  logic        lane_reads_focus;
  logic        registers_differ;

  always @(posedge clk) begin
    if (sums_ready) begin
      mutant_square_q <= square_sums[134:90];
    end
  end

  assign original_square = u_original.g_input[2].square_input_q;

  // The register is read only by the rounding register, at lane step 2 for the focus axis
  assign lane_reads_focus = !stall_post && u_original.lane_busy_q && (u_original.step_q == 5'd2);
  assign registers_differ = (mutant_square_q != original_square);

  // Hold the rule of the RTL's SUMS AT LANE STEP 2 assertion in every formal step, not only at the falling edge
`ifndef NO_RULE
  always_comb begin
    assume (!rst_n || !(sums_ready && u_original.lane_busy_q && (u_original.step_q == 5'd2)));
  end
`endif

  // Check that the mutant's register equals the original's whenever it is read
  always_comb begin
    assert (!lane_reads_focus || !registers_differ);
  end

  // Check the invariant behind it: the two differ only while sums wait in a stall or the lane is empty
  always_comb begin
    assert (!registers_differ || (sums_ready && (mutant_square_q == square_sums[134:90]))
            || (!u_original.lane_full_q && !u_original.lane_busy_q));
  end

  // Witnesses that the rule leaves both events reachable; each of these checks must fail
`ifdef REACH_DIFFER
  always_comb begin
    assert (!registers_differ);
  end
`endif
`ifdef REACH_READ
  always_comb begin
    assert (!(lane_reads_focus && u_original.fifo_count_q != 3'd0));
  end
`endif

endmodule
