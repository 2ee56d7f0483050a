// Gladewater-SEA post-processor

module sea_post (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall_post,

  // Sums of a finished point
  input  logic [98:0]  error_sums,
  input  logic [134:0] square_sums,
  input  logic         sums_ready,
  input  logic [3:0]   sums_point,

  // Limits, x in the lowest bits
  input  logic [47:0]  ma_low,
  input  logic [47:0]  ma_high,
  input  logic [47:0]  msd_high,

  // Result link
  input  logic         res_ready,
  output logic         res_valid,
  output logic [95:0]  res_data,

  // Occupancy and events
  output logic         lane_full,
  output logic         lane_busy,
  output logic [2:0]   fifo_count,
  output logic         limit_event
);

  // Point flags: opens a field, closes an open field first, counts in a field, closes its field
  localparam int POINT_START = 0;
  localparam int POINT_RESTART = 1;
  localparam int POINT_IN_FIELD = 2;
  localparam int POINT_CLOSE = 3;

  // Lane schedule in steps after a point is taken
  localparam logic [4:0] STEP_SQRT_FIRST = 5'd3;
  localparam logic [4:0] STEP_SQRT_Y = 5'd10;
  localparam logic [4:0] STEP_SQRT_FOCUS = 5'd17;
  localparam logic [4:0] STEP_SQRT_LAST = 5'd23;
  localparam logic [4:0] STEP_UPDATE = 5'd24;
  localparam logic [4:0] STEP_SUMMARY_1 = 5'd25;
  localparam logic [4:0] STEP_SUMMARY_2 = 5'd26;

  logic         clock_control;
  logic         clock_input;
  logic         clock_round;
  logic         clock_square;
  logic         clock_root;
  logic         clock_update;

  // Lane input register
  logic [98:0]  input_error_q;
  logic [134:0] input_square_q;
  logic [3:0]   input_point_q;
  logic         lane_full_q;

  // Lane control
  logic         lane_busy_q;
  logic [4:0]   step_q;
  logic [3:0]   point_q;
  logic         take;
  logic         lane_done;

  // Front: rounding, MA squared, difference
  logic         round_active;
  logic         square_active;
  logic         difference_active;
  logic [1:0]   round_axis;
  logic [1:0]   difference_axis;
  logic [32:0]  error_selected;
  logic [44:0]  square_selected;
  logic [32:0]  error_rounded;
  logic [44:0]  square_rounded;
  logic signed [13:0] ma_round_q;
  logic [26:0]  m2_round_q;
  logic signed [13:0] ma_square_q;
  logic [26:0]  m2_square_q;
  logic signed [27:0] ma_product;
  logic [26:0]  ma_squared_q;
  logic [27:0]  difference;
  logic [26:0]  variance;

  // Per-axis results
  logic [2:0][26:0] variance_q;
  logic [2:0][13:0] ma_q;
  logic [2:0][13:0] msd_q;

  // Square root, two root bits per step
  logic         root_active;
  logic [1:0]   root_axis;
  logic [4:0]   root_base;
  logic [2:0]   root_iteration;
  logic [27:0]  radicand;
  logic [3:0]   radicand_bits;
  logic [15:0]  remainder_in;
  logic [13:0]  root_in;
  logic [17:0]  remainder_a;
  logic [17:0]  trial_a;
  logic         take_a;
  logic [15:0]  remainder_a_next;
  logic [13:0]  root_a;
  logic [17:0]  remainder_b;
  logic [17:0]  trial_b;
  logic         take_b;
  logic [15:0]  remainder_b_next;
  logic [13:0]  root_b;
  logic [15:0]  remainder_q;
  logic [13:0]  root_q;

  // Field statistics
  logic [2:0][13:0] min_ma_q;
  logic [2:0][13:0] max_ma_q;
  logic [2:0][13:0] max_msd_q;
  logic [2:0][2:0]  flags_q;
  logic [23:0]  count_q;
  logic [2:0][2:0]  point_flags;
  logic         update;

  // Flagged points of the field
  logic         point_flagged;
  logic         flag_point_q;
  logic         flag_update_q;
  logic [5:0]   flagged_count_q;

  // Output words
  logic         push;
  logic         push_effective;
  logic [95:0]  push_data;
  logic [95:0]  point_word;
  logic [95:0]  summary_1;
  logic [95:0]  summary_2;
  logic         restart_summary;
  logic         close_summary;

  // Output FIFO and register
  logic [3:0][95:0] fifo_q;
  logic [1:0]   fifo_write_q;
  logic [1:0]   fifo_read_q;
  logic [2:0]   fifo_count_q;
  logic         fifo_nonempty;
  logic         output_load;
  logic         res_valid_q;
  logic [95:0]  res_data_q;
  logic         clock_output;

  // Clock gates of the lane
  sea_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (~stall_post),
    .scan_en   (scan_en),
    .gated_clk (clock_control)
  );

  sea_clock_gate u_gate_input (
    .clk       (clk),
    .enable    (~stall_post & sums_ready),
    .scan_en   (scan_en),
    .gated_clk (clock_input)
  );

  sea_clock_gate u_gate_round (
    .clk       (clk),
    .enable    (~stall_post & round_active),
    .scan_en   (scan_en),
    .gated_clk (clock_round)
  );

  sea_clock_gate u_gate_square (
    .clk       (clk),
    .enable    (~stall_post & square_active),
    .scan_en   (scan_en),
    .gated_clk (clock_square)
  );

  sea_clock_gate u_gate_root (
    .clk       (clk),
    .enable    (~stall_post & root_active),
    .scan_en   (scan_en),
    .gated_clk (clock_root)
  );

  sea_clock_gate u_gate_update (
    .clk       (clk),
    .enable    (~stall_post & update),
    .scan_en   (scan_en),
    .gated_clk (clock_update)
  );

  // Load the sums of a finished point, one clock gate per sum
  always_ff @(posedge clock_input) begin
    input_point_q <= sums_point;
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_input
    logic        clock_error_input;
    logic        clock_square_input;
    logic [32:0] error_input_q;
    logic [44:0] square_input_q;

    sea_clock_gate u_gate_error_input (
      .clk       (clk),
      .enable    (~stall_post & sums_ready),
      .scan_en   (scan_en),
      .gated_clk (clock_error_input)
    );

    sea_clock_gate u_gate_square_input (
      .clk       (clk),
      .enable    (~stall_post & sums_ready),
      .scan_en   (scan_en),
      .gated_clk (clock_square_input)
    );

    always_ff @(posedge clock_error_input) begin
      error_input_q <= error_sums[33*axis+32:33*axis];
    end

    always_ff @(posedge clock_square_input) begin
      square_input_q <= square_sums[45*axis+44:45*axis];
    end

    assign input_error_q[33*axis+32:33*axis] = error_input_q;
    assign input_square_q[45*axis+44:45*axis] = square_input_q;
  end

  // Take a point and step the lane
  assign take = ~lane_busy_q & lane_full_q;
  assign lane_done = lane_busy_q & (point_q[POINT_CLOSE] ? (step_q == STEP_SUMMARY_2) : (step_q == STEP_UPDATE));

  always_ff @(posedge clock_control or negedge rst_n) begin
    if (!rst_n) begin
      lane_full_q <= 1'b0;
      lane_busy_q <= 1'b0;
      step_q <= 5'd0;
    end else begin
      if (sums_ready) begin
        lane_full_q <= 1'b1;
      end else if (lane_busy_q & (step_q == 5'd2)) begin
        lane_full_q <= 1'b0;
      end
      if (take) begin
        lane_busy_q <= 1'b1;
        step_q <= 5'd0;
      end else if (lane_done) begin
        lane_busy_q <= 1'b0;
      end else if (lane_busy_q) begin
        step_q <= step_q + 5'd1;
      end
    end
  end

  // Check that no sums arrive at lane step 2 out of reset
  // The sums and the lane both stand still in a stall, so stalled cycles are checked too.
  // A reset that is not known to be released, as at power-up in a four-state simulation, skips the check.
  always @(negedge clk) begin
    assert ((rst_n !== 1'b1) || !(sums_ready && lane_busy_q && (step_q == 5'd2)))
    else $error("SUMS AT LANE STEP 2: sums_ready high while lane_busy_q is high and step_q is 2, stall_post %b",
                stall_post);
  end

  always_ff @(posedge clock_control) begin
    if (take) begin
      point_q <= input_point_q;
    end
  end

  // Round both sums of one axis per step
  assign round_active = lane_busy_q & (step_q <= 5'd2);
  assign round_axis = step_q[1:0];

  always_comb begin
    case (round_axis)
      2'd0: begin
        error_selected = input_error_q[32:0];
        square_selected = input_square_q[44:0];
      end
      2'd1: begin
        error_selected = input_error_q[65:33];
        square_selected = input_square_q[89:45];
      end
      default: begin
        error_selected = input_error_q[98:66];
        square_selected = input_square_q[134:90];
      end
    endcase
  end

  assign error_rounded = error_selected + 33'd32768;
  assign square_rounded = square_selected + 45'd32768;

  always_ff @(posedge clock_round) begin
    ma_round_q <= error_rounded[29:16];
    m2_round_q <= square_rounded[42:16];
  end

  // Square MA
  assign square_active = lane_busy_q & (step_q >= 5'd1) & (step_q <= 5'd3);
  assign ma_product = ma_round_q * ma_round_q;

  always_ff @(posedge clock_square) begin
    ma_squared_q <= ma_product[26:0];
    ma_square_q <= ma_round_q;
    m2_square_q <= m2_round_q;
  end

  // Take M2 - MA^2, clamped at zero
  assign difference_active = lane_busy_q & (step_q >= 5'd2) & (step_q <= 5'd4);
  assign difference_axis = step_q[1:0] - 2'd2;
  assign difference = {1'b0, m2_square_q} - {1'b0, ma_squared_q};
  assign variance = difference[27] ? 27'd0 : difference[26:0];

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic clock_variance;
    logic clock_msd;
    logic clock_statistics;
    logic [26:0] variance_axis_q;
    logic [13:0] ma_axis_q;
    logic [13:0] msd_axis_q;
    logic [13:0] min_ma_axis_q;
    logic [13:0] max_ma_axis_q;
    logic [13:0] max_msd_axis_q;
    logic [2:0]  flags_axis_q;
    logic signed [15:0] ma_wide;
    logic signed [15:0] low_limit;
    logic signed [15:0] high_limit;
    logic signed [13:0] ma_signed;
    logic signed [13:0] min_signed;
    logic signed [13:0] max_signed;
    logic [15:0] msd_wide;
    logic low_hit;
    logic high_hit;
    logic msd_hit;

    sea_clock_gate u_gate_variance (
      .clk       (clk),
      .enable    (~stall_post & difference_active & (difference_axis == axis)),
      .scan_en   (scan_en),
      .gated_clk (clock_variance)
    );

    always_ff @(posedge clock_variance) begin
      variance_axis_q <= variance;
      ma_axis_q <= ma_square_q;
    end

    assign variance_q[axis] = variance_axis_q;
    assign ma_q[axis] = ma_axis_q;

    sea_clock_gate u_gate_msd (
      .clk       (clk),
      .enable    (~stall_post & root_active & (root_axis == axis) & (root_iteration == 3'd6)),
      .scan_en   (scan_en),
      .gated_clk (clock_msd)
    );

    always_ff @(posedge clock_msd) begin
      msd_axis_q <= root_b;
    end

    assign msd_q[axis] = msd_axis_q;

    // Compare with the limits
    assign ma_wide = {{2{ma_q[axis][13]}}, ma_q[axis]};
    assign low_limit = ma_low[16*axis+15:16*axis];
    assign high_limit = ma_high[16*axis+15:16*axis];
    assign msd_wide = {2'd0, msd_q[axis]};
    assign low_hit = ma_wide < low_limit;
    assign high_hit = ma_wide > high_limit;
    assign msd_hit = msd_wide > msd_high[16*axis+15:16*axis];
    assign point_flags[axis] = {msd_hit, high_hit, low_hit};

    // Update the field statistics
    sea_clock_gate u_gate_statistics (
      .clk       (clk),
      .enable    (~stall_post & update),
      .scan_en   (scan_en),
      .gated_clk (clock_statistics)
    );

    assign ma_signed = ma_q[axis];
    assign min_signed = min_ma_q[axis];
    assign max_signed = max_ma_q[axis];

    always_ff @(posedge clock_statistics) begin
      if (point_q[POINT_START]) begin
        min_ma_axis_q <= ma_axis_q;
        max_ma_axis_q <= ma_axis_q;
        max_msd_axis_q <= msd_axis_q;
        flags_axis_q <= point_flags[axis];
      end else begin
        if (ma_signed < min_signed) begin
          min_ma_axis_q <= ma_axis_q;
        end
        if (ma_signed > max_signed) begin
          max_ma_axis_q <= ma_axis_q;
        end
        if (msd_axis_q > max_msd_axis_q) begin
          max_msd_axis_q <= msd_axis_q;
        end
        flags_axis_q <= flags_axis_q | point_flags[axis];
      end
    end

    assign min_ma_q[axis] = min_ma_axis_q;
    assign max_ma_q[axis] = max_ma_axis_q;
    assign max_msd_q[axis] = max_msd_axis_q;
    assign flags_q[axis] = flags_axis_q;
  end

  // Schedule the root, seven steps per axis
  assign root_active = lane_busy_q & (step_q >= STEP_SQRT_FIRST) & (step_q <= STEP_SQRT_LAST);
  assign root_axis = (step_q >= STEP_SQRT_FOCUS) ? 2'd2 : ((step_q >= STEP_SQRT_Y) ? 2'd1 : 2'd0);
  assign root_base = (step_q >= STEP_SQRT_FOCUS) ? STEP_SQRT_FOCUS : ((step_q >= STEP_SQRT_Y) ? STEP_SQRT_Y : STEP_SQRT_FIRST);
  assign root_iteration = 3'(step_q - root_base);

  always_comb begin
    case (root_axis)
      2'd0:    radicand = {1'b0, variance_q[0]};
      2'd1:    radicand = {1'b0, variance_q[1]};
      default: radicand = {1'b0, variance_q[2]};
    endcase
  end

  always_comb begin
    case (root_iteration)
      3'd0:    radicand_bits = radicand[27:24];
      3'd1:    radicand_bits = radicand[23:20];
      3'd2:    radicand_bits = radicand[19:16];
      3'd3:    radicand_bits = radicand[15:12];
      3'd4:    radicand_bits = radicand[11:8];
      3'd5:    radicand_bits = radicand[7:4];
      default: radicand_bits = radicand[3:0];
    endcase
  end

  // Start each axis from a zero remainder and root
  assign remainder_in = (root_iteration == 3'd0) ? 16'd0 : remainder_q;
  assign root_in = (root_iteration == 3'd0) ? 14'd0 : root_q;

  assign remainder_a = {remainder_in, radicand_bits[3:2]};
  assign trial_a = {2'd0, root_in, 2'b01};
  assign take_a = (remainder_a >= trial_a);
  assign remainder_a_next = take_a ? 16'(remainder_a - trial_a) : remainder_a[15:0];
  assign root_a = {root_in[12:0], take_a};

  assign remainder_b = {remainder_a_next, radicand_bits[1:0]};
  assign trial_b = {2'd0, root_a, 2'b01};
  assign take_b = (remainder_b >= trial_b);
  assign remainder_b_next = take_b ? 16'(remainder_b - trial_b) : remainder_b[15:0];
  assign root_b = {root_a[12:0], take_b};

  always_ff @(posedge clock_root) begin
    remainder_q <= remainder_b_next;
    root_q <= root_b;
  end

  // Count the points of the field, saturating
  assign update = lane_busy_q & (step_q == STEP_UPDATE) & point_q[POINT_IN_FIELD];

  always_ff @(posedge clock_update) begin
    if (point_q[POINT_START]) begin
      count_q <= 24'd1;
    end else if (count_q != 24'hFFFFFF) begin
      count_q <= count_q + 24'd1;
    end
  end

  // Count the field's points that raised a limit flag, saturating at 63
  // The count is taken one enabled edge after the field update, from the point's flag terms and the
  // update held in two registers, and is first read two enabled edges after the update, by the
  // second summary word at step 26 or at step 1 of the next point. The three registers hold while
  // stall_post is high, as every register of the lane does, and point_q still holds the counted
  // point at the count's edge, since the lane takes the next point at that edge at the earliest.
  assign point_flagged = |point_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_point_q <= 1'b0;
      flag_update_q <= 1'b0;
      flagged_count_q <= 6'd0;
    end else if (!stall_post) begin
      flag_point_q <= point_flagged;
      flag_update_q <= update;
      if (flag_update_q) begin
        if (point_q[POINT_START]) begin
          flagged_count_q <= {5'd0, flag_point_q};
        end else if (flag_point_q && (flagged_count_q != 6'd63)) begin
          flagged_count_q <= flagged_count_q + 6'd1;
        end
      end
    end
  end

  // Form the result words
  assign point_word = {2'd0, msd_q[2], ma_q[2][13], ma_q[2][13], ma_q[2],
                       2'd0, msd_q[1], ma_q[1][13], ma_q[1][13], ma_q[1],
                       2'd0, msd_q[0], ma_q[0][13], ma_q[0][13], ma_q[0]};

  assign summary_1 = {2'd1, max_ma_q[2],
                      {2{min_ma_q[2][13]}}, min_ma_q[2],
                      {2{max_ma_q[1][13]}}, max_ma_q[1],
                      {2{min_ma_q[1][13]}}, min_ma_q[1],
                      {2{max_ma_q[0][13]}}, max_ma_q[0],
                      {2{min_ma_q[0][13]}}, min_ma_q[0]};

  assign summary_2 = {2'd2, 6'd0, count_q,
                      flagged_count_q, restart_summary, flags_q[2], flags_q[1], flags_q[0],
                      2'd0, max_msd_q[2],
                      2'd0, max_msd_q[1],
                      2'd0, max_msd_q[0]};

  // Push the words in order: closed field, point, own field
  assign restart_summary = point_q[POINT_RESTART] & (step_q <= 5'd1);
  assign close_summary = point_q[POINT_CLOSE] & (step_q >= STEP_SUMMARY_1);

  always_comb begin
    push = 1'b0;
    push_data = point_word;
    if (lane_busy_q) begin
      if (restart_summary) begin
        push = 1'b1;
        push_data = (step_q == 5'd0) ? summary_1 : summary_2;
      end else if (step_q == STEP_UPDATE) begin
        push = 1'b1;
        push_data = point_word;
      end else if (close_summary) begin
        push = 1'b1;
        push_data = (step_q == STEP_SUMMARY_1) ? summary_1 : summary_2;
      end
    end
  end

  assign push_effective = push & ~stall_post;
  assign limit_event = push_effective & (push_data[95:94] == 2'd2) & (push_data[56:48] != 9'd0);

  // Write a FIFO entry on a push
  for (genvar entry = 0; entry < 4; entry++) begin : g_fifo
    logic clock_entry;
    logic [95:0] entry_q;

    sea_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (push_effective & (fifo_write_q == entry)),
      .scan_en   (scan_en),
      .gated_clk (clock_entry)
    );

    always_ff @(posedge clock_entry) begin
      entry_q <= push_data;
    end

    assign fifo_q[entry] = entry_q;
  end

  // Pop into the output register; res_ready acts in the same cycle so that no word is taken twice
  assign fifo_nonempty = (fifo_count_q != 3'd0);
  assign output_load = fifo_nonempty & (res_ready | ~res_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
      res_valid_q <= 1'b0;
    end else begin
      if (push_effective) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (output_load) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'd0, push_effective} - {2'd0, output_load};
      res_valid_q <= fifo_nonempty | (res_valid_q & ~res_ready);
    end
  end

  sea_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (clock_output)
  );

  always_ff @(posedge clock_output) begin
    res_data_q <= fifo_q[fifo_read_q];
  end

  assign res_valid = res_valid_q;
  assign res_data = res_data_q;
  assign lane_full = lane_full_q;
  assign lane_busy = lane_busy_q;
  assign fifo_count = fifo_count_q;

endmodule
