// Gladewater-SEA synchronization error analyzer

module sea #(
  parameter logic [15:0] REVISION = 16'h0300
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // Error stream
  input  logic         err_valid,
  output logic         err_ready,
  input  logic [13:0]  err_x,
  input  logic [13:0]  err_y,
  input  logic [13:0]  err_focus,
  input  logic         err_field_start,
  input  logic         err_field_end,

  // Results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  // Setpoint bus
  input  logic [127:0] sp_in,
  output logic [127:0] sp_out,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_rst_n;
  logic         config_rst_n;

  // Input stage to sequencer and history
  logic         word_taken;
  logic         word_complete;
  logic [127:0] word_data;
  logic         word_field_start;
  logic         word_field_end;

  // Sequencer outputs
  logic         write_even;
  logic         write_odd;
  logic [7:0]   write_address;
  logic         read_request;
  logic [7:0]   read_address_even;
  logic [7:0]   read_address_odd;
  logic [7:0]   profile_read_address;
  logic         active_bank;
  logic         tag_valid;
  logic         tag_first;
  logic         tag_last;
  logic         tag_mask_even;
  logic         tag_mask_odd;
  logic         tag_odd;
  logic         tag_bank;
  logic [3:0]   tag_point;
  logic         stall_west;
  logic         stall_middle;
  logic         stall_east;
  logic         stall_post;
  logic         swap_busy;
  logic         check_running;
  logic         swap_taken;
  logic         swap_refused;
  logic         sum_done;
  logic [18:0]  sum_value;
  logic         field_open;
  logic         event_restart;
  logic         event_end_outside;
  logic         event_outside;
  logic         check_request;
  logic [7:0]   check_address;

  // Memories to the array
  logic [122:0] history_even;
  logic [122:0] history_odd;
  logic [19:0]  profile_0;
  logic [19:0]  profile_1;
  logic         check_grant;
  logic         register_grant;
  logic         next_valid;
  logic [19:0]  next_data;

  // Array to post-processor
  logic [98:0]  error_sums;
  logic [134:0] square_sums;
  logic         sums_ready;
  logic [3:0]   sums_point;
  logic         mac_busy;
  logic         lane_full;
  logic         lane_busy;
  logic [2:0]   fifo_count;
  logic         limit_event;

  // Register file
  logic         core_request;
  logic         held_write;
  logic [11:0]  held_address;
  logic [31:0]  held_wdata;
  logic         core_acknowledge;
  logic [31:0]  core_read_data;
  logic         profile_request;
  logic         profile_write;
  logic [7:0]   profile_write_address;
  logic [19:0]  profile_wdata;
  logic [8:0]   window_next;
  logic [8:0]   window_active;
  logic         next_loaded;
  logic         swap_request;
  logic [47:0]  ma_low;
  logic [47:0]  ma_high;
  logic [47:0]  msd_high;
  logic         profile_active;

  // Reset synchronizers
  sea_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  sea_reset_sync u_config_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (config_rst_n)
  );

  sea_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .profile_active   (profile_active),
    .err_valid        (err_valid),
    .err_ready        (err_ready),
    .err_x            (err_x),
    .err_y            (err_y),
    .err_focus        (err_focus),
    .err_field_start  (err_field_start),
    .err_field_end    (err_field_end),
    .word_taken       (word_taken),
    .word_complete    (word_complete),
    .word_data        (word_data),
    .word_field_start (word_field_start),
    .word_field_end   (word_field_end)
  );

  sea_seq u_seq (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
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

  sea_history u_history (
    .clk               (clk),
    .scan_en           (scan_en),
    .stall_west        (stall_west),
    .stall_middle      (stall_middle),
    .stall_east        (stall_east),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .write_address     (write_address),
    .write_data        (word_data),
    .read_request      (read_request),
    .read_address_even (read_address_even),
    .read_address_odd  (read_address_odd),
    .capture_valid     (tag_valid),
    .capture_even      (history_even),
    .capture_odd       (history_odd)
  );

  sea_profile u_profile (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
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

  sea_mac u_mac (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stall_west    (stall_west),
    .stall_middle  (stall_middle),
    .stall_east    (stall_east),
    .tag_valid     (tag_valid),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_mask_even (tag_mask_even),
    .tag_mask_odd  (tag_mask_odd),
    .tag_odd       (tag_odd),
    .tag_bank      (tag_bank),
    .tag_point     (tag_point),
    .history_even  (history_even),
    .history_odd   (history_odd),
    .profile_0     (profile_0),
    .profile_1     (profile_1),
    .error_sums    (error_sums),
    .square_sums   (square_sums),
    .sums_ready    (sums_ready),
    .sums_point    (sums_point),
    .busy          (mac_busy)
  );

  sea_post u_post (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .stall_post  (stall_post),
    .error_sums  (error_sums),
    .square_sums (square_sums),
    .sums_ready  (sums_ready),
    .sums_point  (sums_point),
    .ma_low      (ma_low),
    .ma_high     (ma_high),
    .msd_high    (msd_high),
    .res_ready   (res_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .lane_full   (lane_full),
    .lane_busy   (lane_busy),
    .fifo_count  (fifo_count),
    .limit_event (limit_event)
  );

  // Revision bits, one pair of tie cells each
  logic [15:0] revision;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_revision
    sea_revision_bit #(
      .VALUE (REVISION[bit_index])
    ) u_bit (
      .value (revision[bit_index])
    );
  end

  sea_reg_file u_reg_file (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (core_request),
    .held_write        (held_write),
    .held_address      (held_address),
    .held_wdata        (held_wdata),
    .acknowledge       (core_acknowledge),
    .read_data         (core_read_data),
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
    .revision          (revision)
  );

  sea_reg_bridge u_reg_bridge (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (config_rst_n),
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .core_request     (core_request),
    .held_write       (held_write),
    .held_address     (held_address),
    .held_wdata       (held_wdata),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data)
  );

  sea_setpoint u_setpoint (
    .clk    (clk),
    .sp_in  (sp_in),
    .sp_out (sp_out)
  );

  // Tie the scan outputs low until the chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
