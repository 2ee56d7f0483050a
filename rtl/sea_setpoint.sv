// Setpoint bus stages

module sea_setpoint (
  input  logic         clk,
  input  logic [127:0] sp_in,
  output logic [127:0] sp_out
);

  logic [127:0] sp_west_q;
  logic [127:0] sp_east_q;

  // Pass the bus through two stages, with no reset and no enable
  always_ff @(posedge clk) begin
    sp_west_q <= sp_in;
    sp_east_q <= sp_west_q;
  end

  assign sp_out = sp_east_q;

endmodule
