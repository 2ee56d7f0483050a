// Gladewater-SEA testbench

`timescale 1ns / 1ps

module sea_tb #(
  parameter logic [15:0] REVISION = 16'h0300
);

  // Case commands
  localparam logic [7:0] CMD_HEADER = 8'h00;
  localparam logic [7:0] CMD_WRITE = 8'h01;
  localparam logic [7:0] CMD_READ = 8'h02;
  localparam logic [7:0] CMD_POLL = 8'h03;
  localparam logic [7:0] CMD_LOAD = 8'h04;
  localparam logic [7:0] CMD_STREAM = 8'h05;
  localparam logic [7:0] CMD_DRAIN = 8'h06;
  localparam logic [7:0] CMD_WAIT_RESULTS = 8'h07;
  localparam logic [7:0] CMD_GAPS = 8'h08;
  localparam logic [7:0] CMD_READY = 8'h09;
  localparam logic [7:0] CMD_WAIT_CLK = 8'h0A;
  localparam logic [7:0] CMD_RESET = 8'h0B;
  localparam logic [7:0] CMD_SEGMENT = 8'h0C;
  localparam logic [7:0] CMD_ACCESS_RESET = 8'h0D;
  localparam logic [7:0] CMD_BLOCK = 8'h0E;
  localparam logic [7:0] CMD_FIGURE = 8'h0F;
  localparam logic [7:0] CMD_READ_EITHER = 8'h10;
  localparam logic [7:0] CMD_READ_IF_SECOND = 8'h11;
  localparam logic [7:0] CMD_WAIT_INPUT_FULL = 8'h12;
  localparam logic [7:0] CMD_WRITE_IF_SECOND = 8'h13;
  localparam logic [7:0] CMD_WRITE_IF_FIRST = 8'h14;
  localparam logic [7:0] CMD_PRINT = 8'h7E;
  localparam logic [7:0] CMD_END = 8'h7F;

  localparam int COMMAND_DEPTH = 4096;
  localparam int SAMPLE_DEPTH = 4096;
  localparam int RESULT_DEPTH = 4096;
  localparam int PROFILE_DEPTH = 2048;
  localparam logic [23:0] HEADER_MAGIC = 24'h5EA001;
  localparam int ERROR_LIMIT = 10;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int ACCESS_CYCLES = 40;
  localparam int PROFILE_ACCESS_CYCLES = 140;
  localparam int RESET_CYCLES = 10;
  localparam int CASE_LIMIT = 16;

  // Registers that the bench checks itself
  localparam logic [11:0] ADDRESS_WINDOW_NEXT = 12'h000;
  localparam logic [11:0] ADDRESS_SWAP = 12'h002;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_REVISION = 12'h005;
  localparam logic [31:0] SWAP_REFUSED = 32'h100;
  localparam int NEIGHBOUR_COUNT = 24;

  // Held write across a configuration reset
  // Every earlier value differs from the written ones, so that a lost or an unrequested write shows.
  localparam logic [11:0] ADDRESS_X_MA_LOW = 12'h008;
  localparam logic [11:0] ADDRESS_X_MA_HIGH = 12'h009;
  localparam logic [11:0] ADDRESS_Y_MA_LOW = 12'h00B;
  localparam logic [15:0] HELD_DATA = 16'h77F0;
  localparam logic [15:0] FOLLOW_DATA = 16'h7741;
  localparam logic [15:0] STRAY_DATA = 16'h1003;
  localparam logic [15:0] X_MA_LOW_BEFORE = 16'h8E21;
  localparam logic [15:0] X_MA_HIGH_BEFORE = 16'h811E;
  localparam logic [15:0] Y_MA_LOW_BEFORE = 16'h8C05;
  localparam int FOLLOW_NONE = 0;
  localparam int FOLLOW_READ = 1;
  localparam int FOLLOW_WRITE = 2;
  localparam int RESET_DELAY_LAST = 3;
  localparam int DROP_FIRST = -4;
  localparam int DROP_LAST = 9;
  localparam int QUIET_CYCLES = 30;
  localparam int HELD_WATCHDOG_US = 4000;

  // Gap and ready modes
  localparam int GAPS_NONE = 0;
  localparam int GAPS_RANDOM = 1;
  localparam int GAPS_INTERVAL = 2;
  localparam int GAPS_MIXED = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_LOW = 3;
  localparam int READY_MIXED = 4;
  localparam int READY_LOW_FOR = 5;

  // Ports
  logic clk;
  logic rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic err_valid;
  logic err_ready;
  logic [13:0] err_x;
  logic [13:0] err_y;
  logic [13:0] err_focus;
  logic err_field_start;
  logic err_field_end;
  logic res_valid;
  logic res_ready;
  logic [95:0] res_data;
  logic [127:0] sp_in;
  logic [127:0] sp_out;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // The DUT keeps its own REVISION, because the netlists that the gate-level runs use have no parameter.
  sea dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .err_valid(err_valid),
    .err_ready(err_ready),
    .err_x(err_x),
    .err_y(err_y),
    .err_focus(err_focus),
    .err_field_start(err_field_start),
    .err_field_end(err_field_end),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .sp_in(sp_in),
    .sp_out(sp_out),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case data
  logic [127:0] commands [0:COMMAND_DEPTH-1];
  logic [43:0] samples [0:SAMPLE_DEPTH-1];
  logic [95:0] results [0:RESULT_DEPTH-1];
  logic [31:0] profiles [0:PROFILE_DEPTH-1];

  // Bench state
  real period_ns;
  string run_name;
  string test_name;
  int case_number;
  int error_count;
  int check_count;
  longint unsigned cycle;
  bit started;
  bit finished;

  // Stream state
  int sample_next;
  int sample_released;
  int sample_total;
  int gap_mode;
  int gap_param;
  int gap_hold;
  longint unsigned next_due;
  bit offer_valid;
  bit offer_ready;
  bit core_flushing;
  bit expect_blocked;
  int accepted_count;

  // Result state
  int result_next;
  int result_end;
  int result_total;
  int ready_mode;
  int ready_param;
  int ready_phase_mode;
  int ready_phase_left;
  bit ready_toggle;
  bit hold_pending;
  logic [95:0] hold_data;
  int point_count;
  int summary_count;
  longint unsigned held_cycles;

  // Throughput figure
  bit figure_armed;
  int figure_skip;
  int figure_points;
  int figure_seen;
  longint unsigned figure_first;

  // Setpoint history
  logic [127:0] sp_driven [0:1];
  int sp_warmup;

  // Register host
  bit host_busy;
  bit either_second;
  bit trace;

  // Acknowledge watch
  bit acknowledge_watch;
  logic request_before;
  logic acknowledge_before;
  string try_point;

  // Counts of the cases already run
  int done_words;
  int done_points;
  int done_summaries;
  int done_samples;

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.52;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #10 cfg_clk = ~cfg_clk;
  end

  // Report and stop
  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
    if (error_count >= ERROR_LIMIT) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("[%0t] %0d checks, %0d errors, %0d words, %0d points, %0d summary words, %0d samples",
             $time, check_count, error_count, done_words + result_next, done_points + point_count,
             done_summaries + summary_count, done_samples + accepted_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      if (check_count == 0) begin
        $display("BENCH FAIL %s made no check", run_name);
      end else begin
        $display("BENCH FAIL %s with %0d errors", run_name, error_count);
      end
      $error("%s failed", run_name);
    end
    $finish;
  endtask

  // Compare one register value
  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected,
                              input logic [31:0] mask);
    check_count++;
    if ((seen & mask) !== (expected & mask)) begin
      fail($sformatf("%s read %08h, expected %08h under mask %08h", what, seen, expected, mask));
    end
  endtask

  // Watchdog
  // Each case starts its own, and one left over from a finished case does nothing.
  task automatic watchdog(input int unsigned limit_us, input int number);
    #(longint'(limit_us) * 1000);
    if (number == case_number) begin
      fail($sformatf("watchdog after %0d us at command phase", limit_us));
      finish_bench();
    end
  endtask

  // Setpoint bus: sp_out repeats sp_in two clk edges later, in reset too
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (sp_warmup >= 2) begin
      check_count++;
      if (sp_out !== sp_driven[1]) begin
        fail($sformatf("sp_out %032h, expected %032h", sp_out, sp_driven[1]));
      end
    end else begin
      sp_warmup++;
    end
    sp_driven[1] = sp_driven[0];
    sp_driven[0] = {$urandom, $urandom, $urandom, $urandom};
    sp_in = sp_driven[0];
  end

  // Ports stay quiet in reset
  // Look 1 ns after the edge, so that a reset asserted on the edge itself has acted.
  always @(negedge clk) begin
    #1;
    if (started && !rst_n) begin
      if (err_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail($sformatf("err_ready %b, res_valid %b while rst_n is low", err_ready, res_valid));
      end
    end
  end

  always @(negedge cfg_clk) begin
    #1;
    if (started && !cfg_rst_n && reg_ack !== 1'b0) begin
      fail("reg_ack high while cfg_rst_n is low");
    end
  end

  // No acknowledge rises after a dropped request
  // reg_req as seen 1 ns after a falling edge is the value that the bridge takes at the next rising edge.
  always @(negedge cfg_clk) begin
    #1;
    if (acknowledge_watch) begin
      check_count++;
      if (reg_ack === 1'b1 && acknowledge_before !== 1'b1 && request_before !== 1'b1) begin
        fail($sformatf("reg_ack rose while reg_req was low (%s)", try_point));
      end
    end
    request_before = reg_req;
    acknowledge_before = reg_ack;
  end

  // Gap decision for one idle cycle
  function automatic bit gap_allows();
    case (gap_mode)
      GAPS_NONE: return 1'b1;
      GAPS_RANDOM: return $urandom_range(999) < gap_param;
      GAPS_INTERVAL: return cycle >= next_due;
      default: begin
        if (gap_hold > 0) begin
          gap_hold--;
          return 1'b0;
        end
        if ($urandom_range(999) < 8) begin
          gap_hold = $urandom_range(gap_param);
          return 1'b0;
        end
        return $urandom_range(1) == 1;
      end
    endcase
  endfunction

  // Error stream source
  always @(negedge clk) begin
    if (offer_valid && offer_ready) begin
      sample_next++;
      accepted_count++;
      offer_valid = 1'b0;
    end
    if (gap_mode == GAPS_INTERVAL && offer_valid && cycle >= next_due && !core_flushing) begin
      fail($sformatf("sample %0d not taken within %0d cycles", sample_next, gap_param));
      next_due = next_due + gap_param;
    end
    if (core_flushing) begin
      offer_valid = 1'b0;
    end else if (!offer_valid && sample_next < sample_released && gap_allows()) begin
      offer_valid = 1'b1;
      if (gap_mode == GAPS_INTERVAL) begin
        next_due = cycle + gap_param;
      end
    end
    if (offer_valid) begin
      {err_field_end, err_field_start, err_focus, err_y, err_x} = samples[sample_next];
    end else begin
      {err_field_end, err_field_start, err_focus, err_y, err_x} = {$urandom, $urandom};
    end
    err_valid = offer_valid;
    offer_ready = err_ready;
    if (started && expect_blocked && rst_n && err_ready === 1'b1) begin
      fail("err_ready high while no profile is active");
      expect_blocked = 1'b0;
    end
  end

  // Ready decision for one cycle
  function automatic bit ready_decision();
    int mode;
    mode = ready_mode;
    if (ready_mode == READY_MIXED) begin
      if (ready_phase_left == 0) begin
        ready_phase_mode = $urandom_range(3);
        case (ready_phase_mode)
          READY_HIGH: ready_phase_left = $urandom_range(1500, 100);
          READY_RANDOM: ready_phase_left = $urandom_range(1000, 100);
          READY_TOGGLE: ready_phase_left = $urandom_range(500, 50);
          default: ready_phase_left = $urandom_range(ready_param, 100);
        endcase
      end
      ready_phase_left--;
      mode = ready_phase_mode;
    end
    if (ready_mode == READY_LOW_FOR) begin
      if (ready_phase_left > 0) begin
        ready_phase_left--;
        return 1'b0;
      end
      return 1'b1;
    end
    ready_toggle = ~ready_toggle;
    case (mode)
      READY_HIGH: return 1'b1;
      READY_RANDOM: return $urandom_range(999) < (ready_mode == READY_MIXED ? 500 : ready_param);
      READY_TOGGLE: return ready_toggle;
      default: return 1'b0;
    endcase
  endfunction

  // Result sink and checker
  always @(negedge clk) begin
    bit ready;
    logic [1:0] kind;
    if (hold_pending && rst_n) begin
      check_count++;
      if (res_valid !== 1'b1 || res_data !== hold_data) begin
        fail($sformatf("result word %024h dropped or changed to %024h while res_ready was low",
                       hold_data, res_data));
      end
    end
    ready = ready_decision();
    res_ready = ready;
    if (!ready) begin
      held_cycles++;
    end
    hold_pending = 1'b0;
    if (started && rst_n && res_valid === 1'b1) begin
      if (ready) begin
        kind = res_data[95:94];
        if (core_flushing) begin
          fail($sformatf("result word %024h while the core restarts", res_data));
        end else if (result_next >= result_end) begin
          fail($sformatf("unexpected result word %024h (kind %0d) after %0d words", res_data, kind,
                         result_next));
        end else begin
          check_count++;
          if (res_data !== results[result_next]) begin
            fail($sformatf("result word %0d at cycle %0d: seen %024h (kind %0d), expected %024h (kind %0d)",
                           result_next, cycle, res_data, kind, results[result_next],
                           results[result_next][95:94]));
          end
        end
        result_next++;
        case (kind)
          2'd0: begin
            point_count++;
            if (figure_armed) begin
              figure_seen++;
              if (figure_seen == figure_skip + 1) begin
                figure_first = cycle;
              end
              if (figure_seen == figure_skip + figure_points + 1) begin
                report_figure();
              end
            end
          end
          2'd1, 2'd2: summary_count++;
          default: fail($sformatf("record kind 3 in %024h", res_data));
        endcase
      end else begin
        hold_pending = 1'b1;
        hold_data = res_data;
      end
    end
  end

  // Throughput over the measured points
  task automatic report_figure();
    longint unsigned span;
    longint unsigned per_point;
    figure_armed = 1'b0;
    span = cycle - figure_first;
    per_point = (span + figure_points - 1) / figure_points;
    $display("FIGURE cycles_per_point %0d", per_point);
    $display("[%0t] %0d cycles over %0d point intervals", $time, span, figure_points);
    check_count++;
    if (per_point > 256) begin
      fail($sformatf("%0d cycles per point at the full window, more than 256", per_point));
    end
  endtask

  // Register port idle values
  always @(negedge cfg_clk) begin
    if (!host_busy) begin
      reg_we = $urandom_range(1);
      reg_addr = $urandom;
      reg_wdata = $urandom;
    end
  end

  // One four-phase access
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles;
    int allowed_cycles;
    longint unsigned held_start;
    host_busy = 1'b1;
    held_start = held_cycles;
    @(negedge cfg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %03h", address));
        finish_bench();
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;

    // An access takes about ten cycles. A profile word may also wait for a sum check (260 clk cycles),
    // and right after a swap for as long as res_ready holds the result link back.
    allowed_cycles = ACCESS_CYCLES;
    if (address[11:8] == 4'h1) begin
      allowed_cycles = PROFILE_ACCESS_CYCLES + int'($ceil(real'(held_cycles - held_start) * period_ns / 20.0));
    end
    check_count++;
    if (wait_cycles > allowed_cycles) begin
      fail($sformatf("access to %03h took %0d cfg_clk cycles, %0d allowed", address, wait_cycles,
                     allowed_cycles));
    end
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %03h", address));
        finish_bench();
      end
    end while (reg_ack !== 1'b0);
    host_busy = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // Read REVISION
  task automatic check_revision(input string when);
    logic [31:0] value;
    register_read(ADDRESS_REVISION, value);
    expect_value($sformatf("REVISION %s", when), value, {16'h0, REVISION}, 32'hFFFFFFFF);
  endtask

  // Expected value of a case read
  // Cases are generated for the default release, so a read of REVISION is held to the parameter instead.
  function automatic logic [31:0] case_expected(input logic [11:0] address, input logic [31:0] value);
    return address == ADDRESS_REVISION ? {16'h0, REVISION} : value;
  endfunction

  // Resets
  function automatic string reset_name(input int which);
    return which == 1 ? "rst_n" : which == 2 ? "cfg_rst_n" : "both resets";
  endfunction

  task automatic drive_reset(input int which, input bit level);
    if (which[0]) begin
      rst_n = level;
    end
    if (which[1]) begin
      cfg_rst_n = level;
    end
  endtask

  task automatic reset_pulse(input int which, input int length_ns, input int phase_ps);
    @(negedge cfg_clk);
    #(phase_ps * 1ps);
    if (which[0]) begin
      core_flushing = 1'b1;
      expect_blocked = 1'b1;
    end
    drive_reset(which, 1'b0);
    $display("[%0t] reset %s for %0d ns", $time, which == 1 ? "rst_n" : which == 2 ? "cfg_rst_n" : "both",
             length_ns);
    #(length_ns * 1ns);
    drive_reset(which, 1'b1);
    check_revision($sformatf("after %s", reset_name(which)));
  endtask

  // Access with a reset in a chosen cycle
  // With forget set, the host drops a request that is still waiting when the reset starts, as the
  // configuration side does, and the next command makes the first access after the reset.
  task automatic access_across_reset(input int which, input int request_cycle, input int reset_cycle,
                                     input bit write, input bit forget, input logic [11:0] address,
                                     input logic [31:0] data, input logic [15:0] old_value,
                                     input logic [15:0] reset_value);
    int phase;
    int step;
    int ack_cycle;
    bit done;
    logic [31:0] read_data;
    logic [31:0] final_value;
    bit acked_before;
    bit acked_after;
    host_busy = 1'b1;
    phase = 0;
    ack_cycle = -1;
    done = 1'b0;
    step = 0;
    read_data = '0;
    while (!done) begin
      @(negedge cfg_clk);

      // Host side
      case (phase)
        0: begin
          if (step == request_cycle) begin
            reg_we = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            phase = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            read_data = reg_rdata;
            ack_cycle = step;
            reg_req = 1'b0;
            phase = 2;
          end
        end
        2: begin
          if (reg_ack === 1'b0) begin
            phase = 3;
          end
        end
        default: ;
      endcase

      // Reset side
      if (step == reset_cycle) begin
        if (forget && phase == 1) begin
          reg_req = 1'b0;
          phase = 3;
        end
        if (which[0]) begin
          core_flushing = 1'b1;
          expect_blocked = 1'b1;
        end
        drive_reset(which, 1'b0);
      end
      if (step == reset_cycle + RESET_CYCLES) begin
        drive_reset(which, 1'b1);
      end

      step++;
      done = phase == 3 && step > reset_cycle + RESET_CYCLES;
      if (step > ACCESS_TIMEOUT + reset_cycle) begin
        fail($sformatf("access to %03h hangs with a reset in cycle %0d", address, reset_cycle));
        finish_bench();
      end
    end
    host_busy = 1'b0;

    // Check that the forgotten access was still waiting at the reset
    if (forget) begin
      check_count++;
      if (ack_cycle >= 0) begin
        fail($sformatf("access to %03h acknowledged in cycle %0d, before the reset in cycle %0d that should cut it",
                       address, ack_cycle, reset_cycle));
      end else begin
        $display("[%0t] access to %03h forgotten at the reset in cycle %0d", $time, address, reset_cycle);
      end
      return;
    end

    // Judge from when the acknowledge was seen
    register_read(address, final_value);
    check_revision($sformatf("after %s in cycle %0d", reset_name(which), reset_cycle));
    acked_before = ack_cycle < reset_cycle;
    acked_after = ack_cycle >= reset_cycle + RESET_CYCLES;
    check_count++;
    if (which[0] == 1'b0) begin
      acked_before = 1'b1;
      acked_after = 1'b0;
    end
    if (write) begin
      if (which[0] == 1'b0) begin
        expect_value($sformatf("%03h after a write across cfg_rst_n", address), final_value, {16'h0, data[15:0]},
                     32'hFFFF);
      end else if (acked_before) begin
        expect_value($sformatf("%03h after a write before rst_n", address), final_value, {16'h0, reset_value},
                     32'hFFFF);
      end else if (acked_after) begin
        expect_value($sformatf("%03h after a write across rst_n", address), final_value, {16'h0, data[15:0]},
                     32'hFFFF);
      end else if (final_value[15:0] !== data[15:0] && final_value[15:0] !== reset_value) begin
        fail($sformatf("%03h holds %08h after a write cut by rst_n", address, final_value));
      end
    end else begin
      if (acked_before) begin
        expect_value($sformatf("%03h read before the reset", address), read_data, {16'h0, old_value}, 32'hFFFF);
      end else if (acked_after) begin
        expect_value($sformatf("%03h read across rst_n", address), read_data, {16'h0, reset_value}, 32'hFFFF);
      end else if (read_data[15:0] !== old_value && read_data[15:0] !== reset_value) begin
        fail($sformatf("%03h read %08h around rst_n", address, read_data));
      end
      if (which[0]) begin
        expect_value($sformatf("%03h after rst_n", address), final_value, {16'h0, reset_value}, 32'hFFFF);
      end else begin
        expect_value($sformatf("%03h after cfg_rst_n", address), final_value, {16'h0, old_value}, 32'hFFFF);
      end
    end
  endtask

  // Limits that a held write can reach
  task automatic restore_limits();
    register_write(ADDRESS_X_MA_LOW, {16'h0, X_MA_LOW_BEFORE});
    register_write(ADDRESS_X_MA_HIGH, {16'h0, X_MA_HIGH_BEFORE});
    register_write(ADDRESS_Y_MA_LOW, {16'h0, Y_MA_LOW_BEFORE});
  endtask

  task automatic expect_register(input string what, input logic [11:0] address, input logic [15:0] expected);
    logic [31:0] value;
    register_read(address, value);
    expect_value(what, value, {16'h0, expected}, 32'hFFFFFFFF);
  endtask

  function automatic string held_try_name(input bit stray, input int follow);
    string fields;
    fields = stray ? "fields changed to the Y_MA_LOW write" : "fields kept";
    case (follow)
      FOLLOW_READ: return {fields, ", read of REVISION next"};
      FOLLOW_WRITE: return {fields, ", write to X_MA_HIGH next"};
      default: return {fields, ", no access next"};
    endcase
  endfunction

  // Held write across a configuration reset
  // The host holds reg_req after reg_ack, as a master that does not see cfg_rst_n, and starts its next
  // access as soon as it sees reg_ack low after the drop. That can be while cfg_rst_n is still low.
  task automatic held_write_try(input bit stray, input int follow, input int reset_delay, input int drop_offset,
                                output bit repeat_acknowledged);
    int drop_cycle;
    int rise_cycle;
    int wait_cycles;
    logic [31:0] value;

    // Start from the earlier values
    restore_limits();
    expect_register("X_MA_LOW before the held write", ADDRESS_X_MA_LOW, X_MA_LOW_BEFORE);
    rise_cycle = reset_delay + RESET_CYCLES;
    drop_cycle = rise_cycle + drop_offset;
    try_point = {held_try_name(stray, follow),
                 $sformatf(", cfg_rst_n fell %0d cycles after reg_ack rose", reset_delay),
                 $sformatf(", reg_req dropped %0d cycles after reg_ack, %0d after cfg_rst_n rose", drop_cycle,
                           drop_offset)};
    repeat_acknowledged = 1'b0;

    // Raise the held write
    host_busy = 1'b1;
    @(negedge cfg_clk);
    reg_we = 1'b1;
    reg_addr = ADDRESS_X_MA_LOW;
    reg_wdata = {16'h0, HELD_DATA};
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
      if (wait_cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for the held write (%s)", try_point));
        finish_bench();
      end
    end while (reg_ack !== 1'b1);

    fork
      // Reset the configuration side
      begin
        repeat (reset_delay) @(negedge cfg_clk);
        drive_reset(2, 1'b0);
        repeat (RESET_CYCLES) @(negedge cfg_clk);
        drive_reset(2, 1'b1);
      end

      // Hold, drop, then make the next access
      begin
        for (int edge_count = 1; edge_count <= drop_cycle; edge_count++) begin
          @(negedge cfg_clk);
          if (edge_count > rise_cycle && reg_ack === 1'b1) begin
            repeat_acknowledged = 1'b1;
          end
        end
        reg_req = 1'b0;
        if (stray) begin
          reg_we = 1'b1;
          reg_addr = ADDRESS_Y_MA_LOW;
          reg_wdata = {16'h0, STRAY_DATA};
        end
        wait_cycles = 0;
        while (reg_ack !== 1'b0) begin
          @(negedge cfg_clk);
          wait_cycles++;
          if (wait_cycles > ACCESS_TIMEOUT) begin
            fail($sformatf("reg_ack stuck high after the held write (%s)", try_point));
            finish_bench();
          end
        end
        case (follow)
          FOLLOW_READ: begin
            register_access(1'b0, ADDRESS_REVISION, 32'h0, value);
            expect_value($sformatf("REVISION (%s)", try_point), value, {16'h0, REVISION}, 32'hFFFFFFFF);
          end
          FOLLOW_WRITE: register_access(1'b1, ADDRESS_X_MA_HIGH, {16'h0, FOLLOW_DATA}, value);
          default: repeat (QUIET_CYCLES) @(negedge cfg_clk);
        endcase
      end
    join

    // Let a late repeat show, then read the limits back
    repeat (QUIET_CYCLES) @(negedge cfg_clk);
    host_busy = 1'b0;
    expect_register($sformatf("X_MA_LOW (%s)", try_point), ADDRESS_X_MA_LOW, HELD_DATA);
    expect_register($sformatf("X_MA_HIGH (%s)", try_point), ADDRESS_X_MA_HIGH,
                    follow == FOLLOW_WRITE ? FOLLOW_DATA : X_MA_HIGH_BEFORE);
    expect_register($sformatf("Y_MA_LOW (%s)", try_point), ADDRESS_Y_MA_LOW, Y_MA_LOW_BEFORE);
  endtask

  // Sweep the reset and the drop around a held write
  // heldrepeat keeps the fields after the drop, and heldfields changes them to a Y_MA_LOW write.
  task automatic held_write_sweep(input bit stray);
    int follows [$];
    int tries;
    int repeats;
    bit repeat_acknowledged;
    follows = stray ? '{FOLLOW_NONE, FOLLOW_READ} : '{FOLLOW_READ, FOLLOW_WRITE, FOLLOW_NONE};
    acknowledge_watch = 1'b1;
    foreach (follows[index]) begin
      for (int reset_delay = 0; reset_delay <= RESET_DELAY_LAST; reset_delay++) begin
        tries = 0;
        repeats = 0;
        for (int drop_offset = DROP_FIRST; drop_offset <= DROP_LAST; drop_offset++) begin
          held_write_try(stray, follows[index], reset_delay, drop_offset, repeat_acknowledged);
          tries++;
          repeats += repeat_acknowledged;
        end
        $display("[%0t] %s: %s, cfg_rst_n %0d cycles after reg_ack, drops %0d to %0d cycles after it", $time,
                 test_name, held_try_name(stray, follows[index]), reset_delay,
                 reset_delay + RESET_CYCLES + DROP_FIRST, reset_delay + RESET_CYCLES + DROP_LAST);
        $display("[%0t] %s: %0d tries, %0d with the repeat acknowledged before the drop", $time, test_name, tries,
                 repeats);
      end
    end
    acknowledge_watch = 1'b0;
    check_revision("after the held writes");
  endtask

  // Named registers and profile words
  function automatic bit named_address(input logic [11:0] address);
    return address <= ADDRESS_REVISION || (address >= 12'h008 && address <= 12'h010) || address[11:8] == 4'h1;
  endfunction

  // REVISION in the register map
  task automatic check_revision_map();
    logic [11:0] neighbours [0:NEIGHBOUR_COUNT-1];
    logic [31:0] first_read [0:NEIGHBOUR_COUNT-1];
    logic [31:0] patterns [0:35];
    logic [31:0] value;
    logic [31:0] status;
    int count;
    int tries;
    $display("[%0t] %s: REVISION reads %04h, writes to it and its neighbours", $time, test_name, REVISION);

    // List the map around 0x005 and its aliases under one more address bit
    count = 0;
    for (int address = 0; address <= 16; address++) begin
      if (address != 5) begin
        neighbours[count] = address[11:0];
        count++;
      end
    end
    for (int bit_index = 4; bit_index < 12; bit_index++) begin
      neighbours[count] = ADDRESS_REVISION | (12'h1 << bit_index);
      count++;
    end

    // Load profile word 5, which 0x005 meets under address bit 8
    register_write(12'h105, 32'h02A5015A);

    // Raise SWAP_REFUSED, so that a write reaching STATUS would clear it
    register_write(ADDRESS_WINDOW_NEXT, 32'd64);
    register_write(ADDRESS_SWAP, 32'd1);
    tries = 0;
    do begin
      register_read(ADDRESS_STATUS, status);
      tries++;
    end while ((status & SWAP_REFUSED) == 0 && tries < 4);
    expect_value("STATUS after a refused swap", status, SWAP_REFUSED, SWAP_REFUSED);

    // Read the neighbours
    for (int index = 0; index < NEIGHBOUR_COUNT; index++) begin
      register_read(neighbours[index], first_read[index]);
      if (!named_address(neighbours[index])) begin
        expect_value($sformatf("unnamed %03h", neighbours[index]), first_read[index], 32'h0, 32'hFFFFFFFF);
      end
    end
    check_revision("before writes");

    // Write all ones, zeros, the inverse and a walking one
    patterns[0] = 32'hFFFFFFFF;
    patterns[1] = 32'h0;
    patterns[2] = ~{16'h0, REVISION};
    patterns[3] = {16'h0, ~REVISION};
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      patterns[4 + bit_index] = 32'h1 << bit_index;
    end
    foreach (patterns[index]) begin
      register_write(ADDRESS_REVISION, patterns[index]);
      check_revision($sformatf("after a write of %08h", patterns[index]));
    end

    // Compare the neighbours
    for (int index = 0; index < NEIGHBOUR_COUNT; index++) begin
      register_read(neighbours[index], value);
      expect_value($sformatf("register %03h after writes to REVISION", neighbours[index]), value, first_read[index],
                   32'hFFFFFFFF);
      if (!named_address(neighbours[index])) begin
        expect_value($sformatf("unnamed %03h after writes to REVISION", neighbours[index]), value, 32'h0,
                     32'hFFFFFFFF);
      end
    end

    // Clear the sticky bits, so that a write reaching SWAP would raise SWAP_REFUSED again
    register_write(ADDRESS_STATUS, 32'hFFFFFFFF);
    register_read(ADDRESS_STATUS, status);
    expect_value("STATUS after clearing", status, 32'h0, SWAP_REFUSED);
    register_write(ADDRESS_REVISION, 32'hFFFFFFFF);
    register_write(ADDRESS_REVISION, 32'h1);
    register_read(ADDRESS_STATUS, value);
    expect_value("STATUS after writes to REVISION", value, status, 32'hFFFFFFFF);
    check_revision("at the end");
  endtask

  // Wait on the result and sample counters
  task automatic wait_counts(input int sample_target, input int result_target, input string what);
    longint unsigned start;
    longint unsigned limit;
    start = cycle;
    limit = 20000;
    if (result_target > result_next) begin
      limit += 1000 * longint'(result_target - result_next);
    end
    if (sample_target > sample_next) begin
      limit += 1000 * longint'(sample_target - sample_next);
    end
    while (sample_next < sample_target || result_next < result_target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d samples taken, %0d of %0d words seen after %0d cycles", what,
                       sample_next, sample_target, result_next, result_target, cycle - start));
        finish_bench();
      end
    end
  endtask

  // Command interpreter
  task automatic run_commands();
    int index;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] value;
    int steps;
    longint unsigned start;
    string text;

    index = 1;
    forever begin
      {op, a, b, c, d} = commands[index];
      index++;
      if (trace) begin
        $display("[%0t] command %0d: %02h %06h %08h %08h %08h", $time, index - 1, op, a, b, c, d);
      end
      case (op)
        CMD_WRITE: register_write(a[11:0], b);

        CMD_READ: begin
          register_read(a[11:0], value);
          expect_value($sformatf("register %03h (command %0d)", a[11:0], index - 1), value,
                       case_expected(a[11:0], b), c);
        end

        CMD_POLL: begin
          steps = 0;
          do begin
            register_read(a[11:0], value);
            steps++;
            if (steps > d) begin
              fail($sformatf("register %03h stays %08h, waited for %08h under %08h", a[11:0], value, b, c));
              finish_bench();
            end
          end while ((value & c) !== (b & c));
          check_count++;
        end

        CMD_LOAD: begin
          for (int word = 0; word < c; word++) begin
            register_write(12'h100 + a[11:0] + word[11:0], profiles[b + word]);
          end
          $display("[%0t] wrote %0d profile words from word %0d", $time, c, a);
        end

        CMD_STREAM: sample_released = sample_released + a;

        CMD_DRAIN: begin
          wait_counts(a, b, "drain");
          repeat (c) @(negedge clk);
          check_count++;
          if (result_next != b) begin
            fail($sformatf("%0d result words after the drain, expected %0d", result_next, b));
          end
          $display("[%0t] drained: %0d samples, %0d words (%0d points, %0d summary words)", $time,
                   sample_next, result_next, point_count, summary_count);
        end

        CMD_WAIT_RESULTS: wait_counts(0, a, "waiting for results");

        CMD_GAPS: begin
          gap_mode = a;
          gap_param = b;
          gap_hold = 0;
          next_due = cycle;
        end

        CMD_READY: begin
          ready_mode = a;
          ready_param = b;
          ready_phase_left = a == READY_LOW_FOR ? b : 0;
          $display("[%0t] res_ready mode %0d: %0d samples waiting, %0d taken, %0d points seen", $time, a,
                   sample_released - sample_next, sample_next, point_count);
        end

        CMD_WAIT_CLK: repeat (a) @(negedge clk);

        CMD_RESET: reset_pulse(a, b, c);

        CMD_SEGMENT: begin
          @(negedge clk);
          sample_next = a;
          sample_released = a;
          result_next = b;
          result_end = c;
          offer_valid = 1'b0;
          hold_pending = 1'b0;
          core_flushing = 1'b0;
        end

        CMD_ACCESS_RESET: access_across_reset(a[23:20], a[15:8], a[7:0], b[31], b[30], b[11:0], c, d[31:16],
                                              d[15:0]);

        CMD_BLOCK: expect_blocked = a[0];

        CMD_FIGURE: begin
          figure_armed = 1'b1;
          figure_skip = a;
          figure_points = b;
          figure_seen = 0;
        end

        CMD_READ_EITHER: begin
          register_read(a[11:0], value);
          check_count++;
          if ((value & d) === (b & d)) begin
            either_second = 1'b0;
          end else if ((value & d) === (c & d)) begin
            either_second = 1'b1;
          end else begin
            fail($sformatf("register %03h read %08h, expected %08h or %08h", a[11:0], value, b, c));
          end
          $display("[%0t] register %03h gave the %s value", $time, a[11:0], either_second ? "second" : "first");
        end

        CMD_READ_IF_SECOND: begin
          if (either_second) begin
            register_read(a[11:0], value);
            expect_value($sformatf("register %03h (command %0d)", a[11:0], index - 1), value,
                         case_expected(a[11:0], b), c);
          end
        end

        CMD_WRITE_IF_SECOND: begin
          if (either_second) begin
            register_write(a[11:0], b);
          end
        end

        CMD_WRITE_IF_FIRST: begin
          if (!either_second) begin
            register_write(a[11:0], b);
          end
        end

        CMD_WAIT_INPUT_FULL: begin
          steps = 0;
          start = cycle;
          while (steps < a) begin
            @(negedge clk);
            steps = err_valid && !err_ready ? steps + 1 : 0;
            if (cycle - start > 200000) begin
              fail("the input stage never filled");
              finish_bench();
            end
          end
        end

        CMD_PRINT: begin
          text = "";
          for (int character = 14; character >= 0; character--) begin
            logic [7:0] code;
            code = {a, b, c, d} >> (8 * character);
            if (code != 0) begin
              text = $sformatf("%s%c", text, code);
            end
          end
          $display("[%0t] %s: %s", $time, test_name, text);
        end

        CMD_END: begin
          wait_counts(sample_total, result_total, "end");
          repeat (200) @(negedge clk);
          check_count++;
          if (result_next != result_total) begin
            fail($sformatf("%0d result words at the end, expected %0d", result_next, result_total));
          end
          return;
        end

        default: begin
          fail($sformatf("unknown command %02h at %0d", op, index - 1));
          finish_bench();
        end
      endcase
    end
  endtask

  // Bench state at the start of a case
  task automatic clear_case_state();
    cycle = 0;
    started = 1'b0;
    sample_next = 0;
    sample_released = 0;
    sample_total = 0;
    gap_mode = GAPS_NONE;
    gap_param = 0;
    gap_hold = 0;
    next_due = 0;
    offer_valid = 1'b0;
    offer_ready = 1'b0;
    core_flushing = 1'b0;
    expect_blocked = 1'b1;
    accepted_count = 0;
    result_next = 0;
    result_end = 0;
    result_total = 0;
    ready_mode = READY_HIGH;
    ready_param = 0;
    ready_phase_mode = READY_HIGH;
    ready_phase_left = 0;
    ready_toggle = 1'b0;
    hold_pending = 1'b0;
    hold_data = '0;
    point_count = 0;
    summary_count = 0;
    held_cycles = 0;
    figure_armed = 1'b0;
    figure_skip = 0;
    figure_points = 0;
    figure_seen = 0;
    figure_first = 0;
    sp_driven[0] = '0;
    sp_driven[1] = '0;
    sp_warmup = 0;
    host_busy = 1'b0;
    either_second = 1'b0;
  endtask

  // Split the +test list at its commas
  // Cases folder of the bench's own copy: tests/cases beside the tb folder that holds this file, so that
  // a patched copy of the bench reads its own cases when the sign-off runs it from the project's root.
  // A copy without its own cases (one that changes only the RTL) reads the project's tests/cases.
  function automatic string beside_bench_cases();
    string source;
    string folder;
    int handle;
    source = `__FILE__;
    folder = "tests/cases";
    for (int at = source.len() - 1; at >= 2; at--) begin
      if (source.substr(at - 2, at) == "tb/" && (at == 2 || source[at - 3] == "/")) begin
        folder = {source.substr(0, at - 3), "tests/cases"};
        break;
      end
    end
    handle = $fopen({folder, "/profiles.hex"}, "r");
    if (handle == 0) begin
      return "tests/cases";
    end
    $fclose(handle);
    return folder;
  endfunction

  function automatic int split_names(input string list, output string names [0:CASE_LIMIT-1]);
    int count;
    int first;
    count = 0;
    first = 0;
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list.getc(position) == ",") begin
        if (count < CASE_LIMIT) begin
          names[count] = list.substr(first, position - 1);
        end
        count++;
        first = position + 1;
      end
    end
    return count;
  endfunction

  // Assert both resets a few edges after power-up
  // A simulator clears an asynchronous-reset flip-flop only on an edge, and the gated clocks stay off in
  // reset, so the resets must fall after the start rather than start low.
  task automatic power_up_resets();
    #60;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Hold both resets for their minimum length
    started = 1'b1;
    core_flushing = 1'b1;
    #200;
    @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    check_revision(case_number == 0 ? "after power-up reset" : "after the reset before the case");
  endtask

  // Register port case without files
  task automatic run_held_case();
    $display("[%0t] %s: held writes across cfg_rst_n, clk %.3f ns, cfg_clk 20 ns", $time, test_name, period_ns);
    fork
      watchdog(HELD_WATCHDOG_US, case_number);
    join_none
    power_up_resets();
    held_write_sweep(test_name == "heldfields");
  endtask

  // One case from its files to its last check
  task automatic run_case(input string cases_dir);
    string prefix;
    logic [7:0] op;
    logic [23:0] magic;

    // Read the case
    prefix = {cases_dir, "/", test_name};
    commands[0] = '0;
    $readmemh({prefix, "_commands.hex"}, commands);
    $readmemh({prefix, "_samples.hex"}, samples);
    $readmemh({prefix, "_results.hex"}, results);
    $readmemh({cases_dir, "/profiles.hex"}, profiles);
    {op, magic} = commands[0][127:96];
    if (op !== CMD_HEADER || magic !== HEADER_MAGIC) begin
      fail($sformatf("%s_commands.hex is missing or has no header", prefix));
      finish_bench();
    end
    sample_total = commands[0][95:64];
    result_total = commands[0][63:32];
    $display("[%0t] %s: %0d samples, %0d result words, clk %.3f ns, cfg_clk 20 ns", $time, test_name,
             sample_total, result_total, period_ns);
    fork
      watchdog(commands[0][31:0], case_number);
    join_none
    power_up_resets();

    run_commands();
    if (test_name == "fields") begin
      check_revision_map();
    end
  endtask

  // Run
  initial begin
    string cases_dir;
    string names [0:CASE_LIMIT-1];
    int case_count;
    int seed;

    error_count = 0;
    check_count = 0;
    finished = 1'b0;
    case_number = 0;
    done_words = 0;
    done_points = 0;
    done_summaries = 0;
    done_samples = 0;
    clear_case_state();

    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    err_valid = 1'b0;
    err_x = '0;
    err_y = '0;
    err_focus = '0;
    err_field_start = 1'b0;
    err_field_end = 1'b0;
    res_ready = 1'b0;
    sp_in = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    $timeformat(-9, 0, " ns", 12);

    // Read the run's cases and seed
    if (!$value$plusargs("test=%s", run_name)) begin
      run_name = "none";
      test_name = "none";
      fail("no +test= given");
      finish_bench();
    end
    case_count = split_names(run_name, names);
    if (case_count > CASE_LIMIT) begin
      test_name = run_name;
      fail($sformatf("%0d cases in +test, at most %0d", case_count, CASE_LIMIT));
      finish_bench();
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = beside_bench_cases();
    end

    // Run the cases in turn, each from reset
    // A later case starts 1 ns after a falling clk edge, where no process of the bench runs. Its case data
    // is cleared to unknown first, so that a short file never leaves the last case's words in place.
    for (int index = 0; index < case_count; index++) begin
      if (index > 0) begin
        done_words += result_next;
        done_points += point_count;
        done_summaries += summary_count;
        done_samples += accepted_count;
        @(negedge clk);
        #1;
        clear_case_state();
        foreach (commands[word]) begin
          commands[word] = 'x;
        end
        foreach (samples[word]) begin
          samples[word] = 'x;
        end
        foreach (results[word]) begin
          results[word] = 'x;
        end
      end
      case_number = index;
      test_name = names[index];
      if (case_count > 1) begin
        $display("[%0t] case %0d of %0d: %s", $time, index + 1, case_count, test_name);
      end
      if (test_name == "heldrepeat" || test_name == "heldfields") begin
        run_held_case();
      end else begin
        run_case(cases_dir);
      end
    end
    finish_bench();
  end

endmodule
