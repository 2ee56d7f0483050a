// Gladewater-SEA multiply-accumulate array

module sea_mac (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall_west,
  input  logic         stall_middle,
  input  logic         stall_east,

  // Read tag at the memory stage
  input  logic         tag_valid,
  input  logic         tag_first,
  input  logic         tag_last,
  input  logic         tag_mask_even,
  input  logic         tag_mask_odd,
  input  logic         tag_odd,
  input  logic         tag_bank,
  input  logic [3:0]   tag_point,

  // Captured history words and weights
  input  logic [122:0] history_even,
  input  logic [122:0] history_odd,
  input  logic [19:0]  profile_0,
  input  logic [19:0]  profile_1,

  // Sums of the finished point
  output logic [98:0]  error_sums,
  output logic [134:0] square_sums,
  output logic         sums_ready,
  output logic [3:0]   sums_point,
  output logic         busy
);

  // Tag pipeline: capture, operand, multiply, accumulate
  logic       tag_capture_valid_q;
  logic       tag_capture_first_q;
  logic       tag_capture_last_q;
  logic       tag_capture_mask_even_q;
  logic       tag_capture_mask_odd_q;
  logic       tag_capture_odd_q;
  logic       tag_capture_bank_q;
  logic [3:0] tag_capture_point_q;
  logic       tag_operand_valid_q;
  logic       tag_operand_first_q;
  logic       tag_operand_last_q;
  logic [3:0] tag_operand_point_q;
  logic       tag_multiply_valid_q;
  logic       tag_multiply_first_q;
  logic       tag_multiply_last_q;
  logic [3:0] tag_multiply_point_q;
  logic       tag_sum_valid_q;
  logic       tag_sum_last_q;
  logic [3:0] tag_sum_point_q;
  logic       clock_tag;

  logic [19:0] profile_word;
  logic [9:0]  weight_low;
  logic [9:0]  weight_high;
  logic [9:0]  weight_even;
  logic [9:0]  weight_odd;

  logic [5:0][23:0] error_products;
  logic [5:0][36:0] square_products;

  sea_clock_gate u_gate_tag (
    .clk       (clk),
    .enable    (~stall_middle),
    .scan_en   (scan_en),
    .gated_clk (clock_tag)
  );

  always_ff @(posedge clock_tag or negedge rst_n) begin
    if (!rst_n) begin
      tag_capture_valid_q <= 1'b0;
      tag_operand_valid_q <= 1'b0;
      tag_multiply_valid_q <= 1'b0;
      tag_sum_valid_q <= 1'b0;
    end else begin
      tag_capture_valid_q <= tag_valid;
      tag_operand_valid_q <= tag_capture_valid_q;
      tag_multiply_valid_q <= tag_operand_valid_q;
      tag_sum_valid_q <= tag_multiply_valid_q;
    end
  end

  always_ff @(posedge clock_tag) begin
    tag_capture_first_q <= tag_first;
    tag_capture_last_q <= tag_last;
    tag_capture_mask_even_q <= tag_mask_even;
    tag_capture_mask_odd_q <= tag_mask_odd;
    tag_capture_odd_q <= tag_odd;
    tag_capture_bank_q <= tag_bank;
    tag_capture_point_q <= tag_point;
    tag_operand_first_q <= tag_capture_first_q;
    tag_operand_last_q <= tag_capture_last_q;
    tag_operand_point_q <= tag_capture_point_q;
    tag_multiply_first_q <= tag_operand_first_q;
    tag_multiply_last_q <= tag_operand_last_q;
    tag_multiply_point_q <= tag_operand_point_q;
    tag_sum_last_q <= tag_multiply_last_q;
    tag_sum_point_q <= tag_multiply_point_q;
  end

  // Pick the active word and route each weight to its bank
  assign profile_word = tag_capture_bank_q ? profile_1 : profile_0;
  assign weight_low = profile_word[9:0];
  assign weight_high = profile_word[19:10];
  assign weight_even = tag_capture_odd_q ? weight_high : weight_low;
  assign weight_odd = tag_capture_odd_q ? weight_low : weight_high;

  // Twelve multipliers: bank by axis, error and square
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      localparam int BASE = 41 * axis;

      logic               stall_region;
      logic [122:0]       history;
      logic               live;
      logic [9:0]         weight;
      logic [9:0]         weight_error_q;
      logic [9:0]         weight_square_q;
      logic signed [13:0] operand_error_q;
      logic [26:0]        operand_square_q;
      logic signed [10:0] weight_signed;
      logic signed [23:0] product_error;
      logic signed [23:0] product_error_q;
      logic [36:0]        product_square_q;
      logic               clock_operand_error;
      logic               clock_operand_square;
      logic               clock_product_error;
      logic               clock_product_square;

      if (axis == 0) begin : g_west
        assign stall_region = stall_west;
      end else if (axis == 1) begin : g_middle
        assign stall_region = stall_middle;
      end else begin : g_east
        assign stall_region = stall_east;
      end

      if (bank == 0) begin : g_even
        assign history = history_even;
        assign live = tag_capture_mask_even_q;
        assign weight = weight_even;
      end else begin : g_odd
        assign history = history_odd;
        assign live = tag_capture_mask_odd_q;
        assign weight = weight_odd;
      end

      // Load a weight copy and the masked history operand
      sea_clock_gate u_gate_operand_error (
        .clk       (clk),
        .enable    (~stall_region & tag_capture_valid_q),
        .scan_en   (scan_en),
        .gated_clk (clock_operand_error)
      );

      sea_clock_gate u_gate_operand_square (
        .clk       (clk),
        .enable    (~stall_region & tag_capture_valid_q),
        .scan_en   (scan_en),
        .gated_clk (clock_operand_square)
      );

      always_ff @(posedge clock_operand_error) begin
        weight_error_q <= weight;
        operand_error_q <= live ? history[BASE+13:BASE] : 14'd0;
      end

      always_ff @(posedge clock_operand_square) begin
        weight_square_q <= weight;
        operand_square_q <= live ? history[BASE+40:BASE+14] : 27'd0;
      end

      // Multiply
      sea_clock_gate u_gate_product_error (
        .clk       (clk),
        .enable    (~stall_region & tag_operand_valid_q),
        .scan_en   (scan_en),
        .gated_clk (clock_product_error)
      );

      sea_clock_gate u_gate_product_square (
        .clk       (clk),
        .enable    (~stall_region & tag_operand_valid_q),
        .scan_en   (scan_en),
        .gated_clk (clock_product_square)
      );

      assign weight_signed = {1'b0, weight_error_q};
      assign product_error = weight_signed * operand_error_q;

      always_ff @(posedge clock_product_error) begin
        product_error_q <= product_error;
      end

      always_ff @(posedge clock_product_square) begin
        product_square_q <= weight_square_q * operand_square_q;
      end

      assign error_products[3*bank+axis] = product_error_q;
      assign square_products[3*bank+axis] = product_square_q;
    end
  end

  // Accumulate; the first read of a point loads instead of adding
  for (genvar axis = 0; axis < 3; axis++) begin : g_sum
    logic        stall_region;
    logic [32:0] error_sum_q;
    logic [44:0] square_sum_q;
    logic [32:0] error_base;
    logic [44:0] square_base;
    logic [32:0] error_even;
    logic [32:0] error_odd;
    logic        clock_error_sum;
    logic        clock_square_sum;

    if (axis == 0) begin : g_west
      assign stall_region = stall_west;
    end else if (axis == 1) begin : g_middle
      assign stall_region = stall_middle;
    end else begin : g_east
      assign stall_region = stall_east;
    end

    sea_clock_gate u_gate_error_sum (
      .clk       (clk),
      .enable    (~stall_region & tag_multiply_valid_q),
      .scan_en   (scan_en),
      .gated_clk (clock_error_sum)
    );

    sea_clock_gate u_gate_square_sum (
      .clk       (clk),
      .enable    (~stall_region & tag_multiply_valid_q),
      .scan_en   (scan_en),
      .gated_clk (clock_square_sum)
    );

    assign error_base = tag_multiply_first_q ? 33'd0 : error_sum_q;
    assign square_base = tag_multiply_first_q ? 45'd0 : square_sum_q;
    assign error_even = {{9{error_products[axis][23]}}, error_products[axis]};
    assign error_odd = {{9{error_products[3+axis][23]}}, error_products[3+axis]};

    always_ff @(posedge clock_error_sum) begin
      error_sum_q <= error_base + error_even + error_odd;
    end

    always_ff @(posedge clock_square_sum) begin
      square_sum_q <= square_base + {8'd0, square_products[axis]} + {8'd0, square_products[3+axis]};
    end

    assign error_sums[33*axis+32:33*axis] = error_sum_q;
    assign square_sums[45*axis+44:45*axis] = square_sum_q;
  end

  // Hand the finished sums on after the last read's accumulate
  assign sums_ready = tag_sum_valid_q & tag_sum_last_q;
  assign sums_point = tag_sum_point_q;
  assign busy = tag_capture_valid_q | tag_operand_valid_q | tag_multiply_valid_q | tag_sum_valid_q;

endmodule
