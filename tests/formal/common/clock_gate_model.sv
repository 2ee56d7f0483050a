// Clock gate model for formal runs
// Stands in for rtl/sea_clock_gate.sv: an enable latch, open while clk is low, and an AND.

module sea_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | scan_en;
    end
  end

  assign gated_clk = clk & enable_latch;

endmodule
