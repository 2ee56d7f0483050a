// Sequencer, profile store and register file with the next-bank path of mutant 106 beside them

module m106_shadow (
  input  logic        clk,
  input  logic        reset_free,
  input  logic        word_complete_free,
  input  logic        word_field_start_free,
  input  logic        word_field_end_free,
  input  logic        mac_busy_free,
  input  logic        lane_full_free,
  input  logic        lane_busy_free,
  input  logic [2:0]  fifo_count_free,
  input  logic        request_free,
  input  logic        held_write_free,
  input  logic [11:0] held_address_free,
  input  logic [31:0] held_wdata_free,
  input  logic        limit_event_free,
  input  logic [31:0] macro_data_0_free,
  input  logic [31:0] macro_data_1_free,
  input  logic [31:0] mutant_data_0_free,
  input  logic [31:0] mutant_data_1_free
);

  // Drive every input from a register on clk
  logic        rst_n = 1'b0;
  logic        word_complete;
  logic        word_field_start;
  logic        word_field_end;
  logic        mac_busy;
  logic        lane_full;
  logic        lane_busy;
  logic [2:0]  fifo_count;
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        limit_event;

  always @(posedge clk) begin
    rst_n <= reset_free;
    word_complete <= word_complete_free;
    word_field_start <= word_field_start_free;
    word_field_end <= word_field_end_free;
    mac_busy <= mac_busy_free;
    lane_full <= lane_full_free;
    lane_busy <= lane_busy_free;
    fifo_count <= fifo_count_free;
    request <= request_free;
    held_write <= held_write_free;
    held_address <= held_address_free;
    held_wdata <= held_wdata_free;
    limit_event <= limit_event_free;
  end

  logic        word_taken;
  logic        write_even;
  logic        write_odd;
  logic [7:0]  write_address;
  logic        read_request;
  logic [7:0]  read_address_even;
  logic [7:0]  read_address_odd;
  logic [7:0]  profile_read_address;
  logic        active_bank;
  logic        tag_valid;
  logic        tag_first;
  logic        tag_last;
  logic        tag_mask_even;
  logic        tag_mask_odd;
  logic        tag_odd;
  logic        tag_bank;
  logic [3:0]  tag_point;
  logic        stall_west;
  logic        stall_middle;
  logic        stall_east;
  logic        stall_post;
  logic [8:0]  window_active;
  logic [8:0]  window_next;
  logic        next_loaded;
  logic        swap_request;
  logic        swap_busy;
  logic        check_running;
  logic        swap_taken;
  logic        swap_refused;
  logic        sum_done;
  logic [18:0] sum_value;
  logic        field_open;
  logic        event_restart;
  logic        event_end_outside;
  logic        event_outside;
  logic        check_request;
  logic [7:0]  check_address;
  logic        check_grant;
  logic        next_valid;
  logic [19:0] next_data;
  logic [19:0] profile_0;
  logic [19:0] profile_1;
  logic        profile_request;
  logic        profile_write;
  logic [7:0]  profile_write_address;
  logic [19:0] profile_wdata;
  logic        register_grant;
  logic        acknowledge;
  logic [31:0] read_data;
  logic [47:0] ma_low;
  logic [47:0] ma_high;
  logic [47:0] msd_high;
  logic        profile_active;

  sea_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .word_complete     (word_complete),
    .word_field_start  (word_field_start),
    .word_field_end    (word_field_end),
    .word_taken        (word_taken),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .write_address     (write_address),
    .read_request      (read_request),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .profile_address   (profile_read_address),
    .active_bank       (active_bank),
    .tag_valid         (tag_valid),
    .tag_first         (tag_first),
    .tag_last          (tag_last),
    .tag_mask_even     (tag_mask_even),
    .tag_mask_odd      (tag_mask_odd),
    .tag_odd           (tag_odd),
    .tag_bank          (tag_bank),
    .tag_point         (tag_point),
    .mac_busy          (mac_busy),
    .lane_full         (lane_full),
    .lane_busy         (lane_busy),
    .fifo_count        (fifo_count),
    .stall_west        (stall_west),
    .stall_middle      (stall_middle),
    .stall_east        (stall_east),
    .stall_post        (stall_post),
    .window_active     (window_active),
    .window_next       (window_next),
    .next_loaded       (next_loaded),
    .swap_request      (swap_request),
    .swap_busy         (swap_busy),
    .check_running     (check_running),
    .swap_taken        (swap_taken),
    .swap_refused      (swap_refused),
    .sum_done          (sum_done),
    .sum_value         (sum_value),
    .field_open        (field_open),
    .event_restart     (event_restart),
    .event_end_outside (event_end_outside),
    .event_outside     (event_outside),
    .check_request     (check_request),
    .check_address     (check_address),
    .check_grant       (check_grant),
    .next_valid        (next_valid),
    .next_data         (next_data)
  );

  sea_profile u_profile (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .stall_middle     (stall_middle),
    .active_bank      (active_bank),
    .read_request     (read_request),
    .read_address     (profile_read_address),
    .capture_valid    (tag_valid),
    .capture_bank     (tag_bank),
    .capture_0        (profile_0),
    .capture_1        (profile_1),
    .check_request    (check_request),
    .check_address    (check_address),
    .check_grant      (check_grant),
    .register_request (profile_request),
    .register_write   (profile_write),
    .register_address (profile_write_address),
    .register_wdata   (profile_wdata),
    .register_grant   (register_grant),
    .next_valid       (next_valid),
    .next_data        (next_data)
  );

  sea_reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .request           (request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .read_data         (read_data),
    .profile_request   (profile_request),
    .profile_write     (profile_write),
    .profile_address   (profile_write_address),
    .profile_wdata     (profile_wdata),
    .profile_grant     (register_grant),
    .next_valid        (next_valid),
    .next_data         (next_data),
    .window_next       (window_next),
    .window_active     (window_active),
    .next_loaded       (next_loaded),
    .swap_request      (swap_request),
    .swap_busy         (swap_busy),
    .check_running     (check_running),
    .swap_taken        (swap_taken),
    .swap_refused      (swap_refused),
    .sum_done          (sum_done),
    .sum_value         (sum_value),
    .field_open        (field_open),
    .event_restart     (event_restart),
    .event_end_outside (event_end_outside),
    .event_outside     (event_outside),
    .limit_event       (limit_event),
    .ma_low            (ma_low),
    .ma_high           (ma_high),
    .msd_high          (msd_high),
    .profile_active    (profile_active),
    .revision          (16'h0101)
  );

  // Give each profile macro a free read data word in every formal step
  assign u_profile.prof_0.free_data = macro_data_0_free;
  assign u_profile.prof_1.free_data = macro_data_1_free;

  // Hold the stall copies' rule in every formal step; the RTL asserts it at the falling edge
  always_comb begin
    if (rst_n) begin
      assert ((stall_west == u_seq.stall_q) && (stall_middle == u_seq.stall_q) && (stall_east == u_seq.stall_q)
              && (stall_post == u_seq.stall_q));
    end
  end

  // Mutant 106 requests the next bank in every cycle of SWAP_CHECK, because its counter never reads 0
  logic       in_check;
  logic       next_hold;
  logic       mutant_check_grant;
  logic       mutant_register_grant;
  logic       extra_read;
  logic [7:0] mutant_check_address_q;

  assign in_check = (u_seq.swap_state_q == 2'd1);
  assign next_hold = u_profile.next_hold;
`ifndef BAD_MUTANT
  assign mutant_check_grant = in_check & ~next_hold;
  assign mutant_register_grant = profile_request & ~next_hold & ~in_check;
`else
  // A bad input for the checks, without the invariants: a mutant that also requests the next bank in SWAP_DECIDE
  assign mutant_check_grant = (in_check | (u_seq.swap_state_q == 2'd2)) & ~next_hold;
  assign mutant_register_grant = profile_request & ~next_hold & ~(in_check | (u_seq.swap_state_q == 2'd2));
`endif
  assign extra_read = mutant_check_grant & ~check_grant;

  always @(posedge clk) begin
    if (u_seq.check_start) begin
      mutant_check_address_q <= 8'd0;
    end else if (mutant_check_grant) begin
      mutant_check_address_q <= mutant_check_address_q + 8'd1;
    end
  end

  // Mutant's next-bank reads and captures; the macro outputs differ only after an extra read
  logic        original_read_0;
  logic        original_read_1;
  logic        mutant_read_0;
  logic        mutant_read_1;
  logic        dirty_0_q;
  logic        dirty_1_q;
  logic [31:0] mutant_dout_0;
  logic [31:0] mutant_dout_1;
  logic        mutant_next_read_0_q;
  logic        mutant_next_read_1_q;
  logic        mutant_next_valid_q;
  logic        mutant_next_select_q;
  logic [19:0] mutant_capture_0_q;
  logic [19:0] mutant_capture_1_q;
  logic [19:0] mutant_next_data;
  logic        mutant_next_access;

  assign original_read_0 = u_profile.prof_0.enable & u_profile.prof_0.read;
  assign original_read_1 = u_profile.prof_1.enable & u_profile.prof_1.read;
  assign mutant_read_0 = original_read_0 | (extra_read & active_bank);
  assign mutant_read_1 = original_read_1 | (extra_read & ~active_bank);
  assign mutant_dout_0 = dirty_0_q ? mutant_data_0_free : u_profile.dout_0;
  assign mutant_dout_1 = dirty_1_q ? mutant_data_1_free : u_profile.dout_1;
  assign mutant_next_access = mutant_check_grant | mutant_register_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_next_read_0_q <= 1'b0;
      mutant_next_read_1_q <= 1'b0;
      mutant_next_valid_q <= 1'b0;
    end else begin
      mutant_next_read_0_q <= mutant_next_access & ~u_profile.next_write & active_bank;
      mutant_next_read_1_q <= mutant_next_access & ~u_profile.next_write & ~active_bank;
      mutant_next_valid_q <= mutant_next_read_0_q | mutant_next_read_1_q;
    end
  end

  // The macros keep their last read data in a cycle without a read, so a read mark stays until both read again
  always @(posedge clk) begin
    if (original_read_0) begin
      dirty_0_q <= 1'b0;
    end else if (mutant_read_0) begin
      dirty_0_q <= 1'b1;
    end
    if (original_read_1) begin
      dirty_1_q <= 1'b0;
    end else if (mutant_read_1) begin
      dirty_1_q <= 1'b1;
    end
    if (mutant_next_read_0_q) begin
      mutant_capture_0_q <= {mutant_dout_0[25:16], mutant_dout_0[9:0]};
    end
    if (mutant_next_read_1_q) begin
      mutant_capture_1_q <= {mutant_dout_1[25:16], mutant_dout_1[9:0]};
    end
    if (mutant_next_read_0_q | mutant_next_read_1_q) begin
      mutant_next_select_q <= mutant_next_read_1_q;
    end
  end

  assign mutant_next_data = mutant_next_select_q ? mutant_capture_1_q : mutant_capture_0_q;

  // Check the register port's grant, the common reads' address and the writes
  always_comb begin
    assert (mutant_register_grant == register_grant);
    assert (!check_grant || (mutant_check_grant && (mutant_check_address_q == check_address)));
  end

  // Check that no active weight capture takes a macro output that an extra read changed
  always_comb begin
    if (rst_n) begin
      assert (!(u_profile.u_gate_active_0.enable && dirty_0_q));
      assert (!(u_profile.u_gate_active_1.enable && dirty_1_q));
    end
  end

  // Check that the sum check and a register read take the same next-bank words
  always_comb begin
    if (rst_n && (in_check || (u_reg_file.access_state_q == 3'd3))) begin
      assert (mutant_next_valid_q == next_valid);
      assert (!next_valid || (mutant_next_data == next_data));
    end
  end

  // Invariants that make the checks above inductive
  logic       original_in_flight;
  logic       extra_first;
  logic       extra_second;
  logic [8:0] issue_left;
  logic [8:0] return_left;
  logic [2:0] access_state;
  logic [1:0] swap_state;

  assign issue_left = u_seq.check_issue_left_q;
  assign return_left = u_seq.check_return_left_q;
  assign access_state = u_reg_file.access_state_q;
  assign swap_state = u_seq.swap_state_q;
  assign original_in_flight = u_profile.next_read_0_q | u_profile.next_read_1_q;
  assign extra_first = (mutant_next_read_0_q & ~u_profile.next_read_0_q) | (mutant_next_read_1_q & ~u_profile.next_read_1_q);
  assign extra_second = mutant_next_valid_q & ~next_valid;

`ifndef BAD_MUTANT
  always_comb begin
    if (rst_n) begin
      // Every original read is also a read of the mutant
      assert (!u_profile.next_read_0_q || mutant_next_read_0_q);
      assert (!u_profile.next_read_1_q || mutant_next_read_1_q);
      assert (!next_valid || mutant_next_valid_q);
      assert (!(mutant_next_read_0_q && mutant_next_read_1_q));
      // The register file requests the next bank only in its profile state
      assert (!u_reg_file.profile_request_q || (access_state == 3'd2));
      // A check counts its words in flight and ends with the last one
      assert (!in_check || (({1'b0, return_left} == {1'b0, issue_left} + {9'd0, original_in_flight} + {9'd0, next_valid})
                            && (return_left != 9'd0)));
      assert (!(original_in_flight || next_valid) || in_check || (access_state == 3'd3));
      assert (!((access_state == 3'd3) && original_in_flight && next_valid));
      assert (!((access_state == 3'd3) && ((swap_state == 2'd1) || (swap_state == 2'd2))));
      // Extra reads come after the check's last word is issued, and leave before anything takes next-bank words
      assert (!extra_first || (access_state != 3'd3));
      assert (!extra_first || (swap_state == 2'd2) || (in_check && (issue_left == 9'd0) && !original_in_flight
                                                        && next_valid && (return_left == 9'd1)));
      assert (!extra_second || (!in_check && (access_state != 3'd3)));
      // The words that a consumer takes were captured alike
      assert (!u_profile.next_read_0_q || !dirty_0_q);
      assert (!u_profile.next_read_1_q || !dirty_1_q);
      assert (!next_valid || ((mutant_next_select_q == u_profile.next_select_q)
                              && (mutant_next_data == next_data)));
      // A read waiting at the pins names a macro that no extra read touched
      assert (!tag_valid || !(tag_bank ? dirty_1_q : dirty_0_q));
      // Common check reads use the same address
      assert (!(in_check && (issue_left != 9'd0)) || (mutant_check_address_q == u_seq.check_address_q));
    end
  end

`endif

endmodule
