// Reset synchronizer

module sea_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Take the reset straight from the port in test mode
  // A kit multiplexer keeps the choice in one cell, so the reset net cannot glitch through rebuilt gates.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage2_q),
    .A1 (rst_in_n),
    .S  (scan_mode),
    .X  (rst_out_n)
  );

endmodule
