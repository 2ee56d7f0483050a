// Gladewater-SEA control outputs after reset

`timescale 1ns / 1ps

module sea_xcheck_tb;

  localparam int CHECK_CYCLES = 200;

  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic err_ready;
  logic res_valid;
  logic [95:0] res_data;
  logic [127:0] sp_out;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0] scan_out;
  int unknown_count;
  int check_count;

  sea dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .err_valid(1'b0),
    .err_ready(err_ready),
    .err_x(14'h0),
    .err_y(14'h0),
    .err_focus(14'h0),
    .err_field_start(1'b0),
    .err_field_end(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .sp_in(128'h0),
    .sp_out(sp_out),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h0),
    .scan_out(scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #3.76 clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #10 cfg_clk = ~cfg_clk;
  end

  // Check one sample of the control outputs
  task automatic check_outputs(input string when);
    check_count++;
    if ($isunknown({err_ready, res_valid, reg_ack})) begin
      unknown_count++;
      $display("[%0t] unknown %s: err_ready %b, res_valid %b, reg_ack %b", $time, when, err_ready, res_valid,
               reg_ack);
    end
  endtask

  initial begin
    bit skip_cfg_reset;
    unknown_count = 0;
    check_count = 0;
    $timeformat(-9, 0, " ns", 10);

    // Hold both resets for their minimum length from power-up
    // +skip_cfg_reset keeps cfg_rst_n high, a bad input that must make this check fail.
    skip_cfg_reset = $test$plusargs("skip_cfg_reset");
    rst_n = 1'b0;
    cfg_rst_n = skip_cfg_reset;
    $display("[%0t] xcheck: %s low for 200 ns", $time, skip_cfg_reset ? "rst_n alone" : "both resets");
    #1;
    check_outputs("in reset");
    #199;
    check_outputs("in reset");
    @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    $display("[%0t] xcheck: resets released, watching %0d clk cycles", $time, CHECK_CYCLES);

    // Watch the outputs after release
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs("after reset");
    end

    // Then each reset alone for its minimum length of 200 ns, while the other domain runs
    $display("[%0t] xcheck: rst_n alone low for 200 ns", $time);
    rst_n = 1'b0;
    #200;
    check_outputs("in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs("after core reset");
    end
    $display("[%0t] xcheck: cfg_rst_n alone low for 200 ns", $time);
    cfg_rst_n = 1'b0;
    #200;
    check_outputs("in configuration reset");
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_outputs("after configuration reset");
    end

    if (unknown_count == 0) begin
      $display("[%0t] xcheck: %0d samples, no unknown control output", $time, check_count);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples had an unknown control output", unknown_count, check_count);
      $error("unknown control output after reset");
    end
    $finish;
  end

endmodule
