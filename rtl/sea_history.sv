// Gladewater-SEA sample history

module sea_history (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         stall_west,
  input  logic         stall_middle,
  input  logic         stall_east,

  // Write of the W cycle
  input  logic         write_even,
  input  logic         write_odd,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  // Tap reads
  input  logic         read_request,
  input  logic [7:0]   read_address_even,
  input  logic [7:0]   read_address_odd,
  input  logic         capture_valid,

  // Captured words
  output logic [122:0] capture_even,
  output logic [122:0] capture_odd
);

  logic         read_west;
  logic         read_east;
  logic [7:0]   address_even;
  logic [7:0]   address_odd;
  logic [127:0] dout_even;
  logic [127:0] dout_odd;

  // Drop the reads while stalled, never the write
  assign read_west = read_request & ~stall_west;
  assign read_east = read_request & ~stall_east;
  assign address_even = write_even ? write_address : read_address_even;
  assign address_odd = write_odd ? write_address : read_address_odd;

  // Bank E, x and low y in macro 0
  sea_sram_256x64 hist_e0 (
    .clk     (clk),
    .enable  (write_even | read_west),
    .write   (write_even),
    .read    (read_west),
    .address (address_even),
    .wdata   (write_data[63:0]),
    .rdata   (dout_even[63:0])
  );

  sea_sram_256x64 hist_e1 (
    .clk     (clk),
    .enable  (write_even | read_east),
    .write   (write_even),
    .read    (read_east),
    .address (address_even),
    .wdata   (write_data[127:64]),
    .rdata   (dout_even[127:64])
  );

  // Bank O
  sea_sram_256x64 hist_o0 (
    .clk     (clk),
    .enable  (write_odd | read_west),
    .write   (write_odd),
    .read    (read_west),
    .address (address_odd),
    .wdata   (write_data[63:0]),
    .rdata   (dout_odd[63:0])
  );

  sea_sram_256x64 hist_o1 (
    .clk     (clk),
    .enable  (write_odd | read_east),
    .write   (write_odd),
    .read    (read_east),
    .address (address_odd),
    .wdata   (write_data[127:64]),
    .rdata   (dout_odd[127:64])
  );

  // Capture at the macro pins, one clock gate per axis and moment
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [127:0] dout;
    logic [13:0]  error_x_q;
    logic [26:0]  square_x_q;
    logic [13:0]  error_y_q;
    logic [26:0]  square_y_q;
    logic [13:0]  error_focus_q;
    logic [26:0]  square_focus_q;
    logic         clock_error_x;
    logic         clock_square_x;
    logic         clock_error_y;
    logic         clock_square_y;
    logic         clock_error_focus;
    logic         clock_square_focus;

    assign dout = (bank == 0) ? dout_even : dout_odd;

    sea_clock_gate u_gate_error_x (
      .clk       (clk),
      .enable    (~stall_west & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_error_x)
    );

    sea_clock_gate u_gate_square_x (
      .clk       (clk),
      .enable    (~stall_west & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_square_x)
    );

    sea_clock_gate u_gate_error_y (
      .clk       (clk),
      .enable    (~stall_middle & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_error_y)
    );

    sea_clock_gate u_gate_square_y (
      .clk       (clk),
      .enable    (~stall_middle & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_square_y)
    );

    sea_clock_gate u_gate_error_focus (
      .clk       (clk),
      .enable    (~stall_east & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_error_focus)
    );

    sea_clock_gate u_gate_square_focus (
      .clk       (clk),
      .enable    (~stall_east & capture_valid),
      .scan_en   (scan_en),
      .gated_clk (clock_square_focus)
    );

    always_ff @(posedge clock_error_x) begin
      error_x_q <= dout[13:0];
    end

    always_ff @(posedge clock_square_x) begin
      square_x_q <= dout[40:14];
    end

    always_ff @(posedge clock_error_y) begin
      error_y_q <= dout[54:41];
    end

    always_ff @(posedge clock_square_y) begin
      square_y_q <= dout[81:55];
    end

    always_ff @(posedge clock_error_focus) begin
      error_focus_q <= dout[95:82];
    end

    always_ff @(posedge clock_square_focus) begin
      square_focus_q <= dout[122:96];
    end

    if (bank == 0) begin : g_even
      assign capture_even = {square_focus_q, error_focus_q, square_y_q, error_y_q, square_x_q, error_x_q};
    end else begin : g_odd
      assign capture_odd = {square_focus_q, error_focus_q, square_y_q, error_y_q, square_x_q, error_x_q};
    end
  end

endmodule
