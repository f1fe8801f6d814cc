// Bivalve-ROC core

module roc_core
  import roc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        orbit,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        busy,
  input  logic [5:0]  link_clk,
  input  logic [3:0]  link_data [NUM_LINKS],
  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  output logic        out_clk,
  output logic        out_frame,
  output logic [23:0] out_data
);

  logic core_rst_n;
  logic ring_rst_n;
  logic ring_clock;

  settings_t settings;
  logic      run_arm;

  // core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // links
  logic                   link_rec_valid    [NUM_LINKS];
  logic                   link_rec_marker   [NUM_LINKS];
  logic [47:0]            link_rec_data     [NUM_LINKS];
  logic                   link_locked       [NUM_LINKS];
  logic                   link_lock_event   [NUM_LINKS];
  logic [LINK_COUNTS-1:0] link_counts       [NUM_LINKS];
  logic [LINK_COUNTS-1:0] link_rx_counts    [NUM_LINKS];
  logic [LINK_COUNTS-1:0] link_buffer_counts[NUM_LINKS];
  logic                   head_present      [NUM_LINKS];
  logic                   head_valid        [NUM_LINKS];
  item_t                  head_item         [NUM_LINKS];
  logic                   head_pop          [NUM_LINKS];
  logic                   link_backlogged   [NUM_LINKS];
  logic                   link_busy         [NUM_LINKS];
  logic [5:0]             link_present_flags;
  logic [5:0]             link_locked_flags;
  logic [5:0]             link_busy_flags;
  logic [10:0]            busy_limit        [NUM_LINKS];

  logic      high_valid;
  roc_time_t high_time;
  logic [2:0] high_link;

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    logic link_clock;

    // scan shift runs every link domain on the core clock
    clock_mux u_clock_mux (
      .clk_func  (link_clk[link]),
      .clk_test  (clk),
      .test_mode (test_mode),
      .clk_out   (link_clock)
    );

    link_rx u_link_rx (
      .link_clk    (link_clock),
      .link_data   (link_data[link]),
      .clk         (clk),
      .rst_n       (core_rst_n),
      .chip_rst_n  (rst_n),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .enable      (settings.link_enable[link]),
      .run_arm     (run_arm),
      .start_orbit (settings.start_orbit),
      .rec_valid   (link_rec_valid[link]),
      .rec_marker  (link_rec_marker[link]),
      .rec_data    (link_rec_data[link]),
      .locked      (link_locked[link]),
      .lock_event  (link_lock_event[link]),
      .counts      (link_rx_counts[link])
    );

    // A busy link is compared with the release mark, so that its own busy
    // flop holds the hysteresis state.
    assign busy_limit[link] = link_busy[link] ? settings.busy_release : settings.busy_threshold;

    link_buffer #(
      .LINK (3'(link))
    ) u_link_buffer (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .enable         (settings.link_enable[link]),
      .run_arm        (run_arm),
      .busy_threshold (busy_limit[link]),
      .rec_valid      (link_rec_valid[link]),
      .rec_marker     (link_rec_marker[link]),
      .rec_data       (link_rec_data[link]),
      .locked         (link_locked[link]),
      .lock_event     (link_lock_event[link]),
      .high_valid     (high_valid),
      .high_time      (high_time),
      .high_link      (high_link),
      .head_present   (head_present[link]),
      .head_valid     (head_valid[link]),
      .head_item      (head_item[link]),
      .head_pop       (head_pop[link]),
      .backlogged     (link_backlogged[link]),
      .busy           (link_busy[link]),
      .counts         (link_buffer_counts[link])
    );

    assign link_counts[link]        = link_rx_counts[link] | link_buffer_counts[link];
    assign link_present_flags[link] = head_present[link];
    assign link_locked_flags[link]  = link_locked[link];
    assign link_busy_flags[link]    = link_busy[link];
  end

  // merge
  logic       merge_valid;
  item_t      merge_item;
  logic       merge_ready;
  logic       merge_none_present;
  logic       bunch_idle;
  logic       window_empty;
  logic [CHIP_COUNTS-1:0] merge_counts;

  merge_tree u_merge_tree (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run_arm         (run_arm),
    .merge_hold      (settings.merge_hold),
    .link_present    (head_present),
    .link_valid      (head_valid),
    .link_item       (head_item),
    .link_pop        (head_pop),
    .link_backlogged (link_backlogged),
    .out_valid       (merge_valid),
    .out_item        (merge_item),
    .out_ready       (merge_ready),
    .high_valid      (high_valid),
    .high_time       (high_time),
    .high_link       (high_link),
    .none_present    (merge_none_present),
    .downstream_empty(bunch_idle & window_empty),
    .counts          (merge_counts)
  );

  // bunch window
  logic        bunch_valid;
  item_t       bunch_item;
  logic [2:0]  bunch_class;
  logic        bunch_ready;
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_address;
  logic [31:0] table_write_data;
  logic        table_done;
  logic [31:0] table_read_data;
  logic [CHIP_COUNTS-1:0] bunch_counts;

  bunch_window u_bunch_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gate_enable      (settings.gate_enable),
    .in_valid         (merge_valid),
    .in_item          (merge_item),
    .in_ready         (merge_ready),
    .out_valid        (bunch_valid),
    .out_item         (bunch_item),
    .out_class        (bunch_class),
    .out_ready        (bunch_ready),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .idle             (bunch_idle),
    .counts           (bunch_counts)
  );

  // coincidence window
  logic   window_valid;
  event_t window_event;
  logic   window_ready;
  logic [CHIP_COUNTS-1:0] window_counts;

  coinc_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_coinc_window (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .run_arm    (run_arm),
    .flush      (merge_none_present & bunch_idle),
    .coinc_time (settings.coinc_time),
    .harmonic   (settings.harmonic),
    .in_valid   (bunch_valid),
    .in_item    (bunch_item),
    .in_class   (bunch_class),
    .in_ready   (bunch_ready),
    .out_valid  (window_valid),
    .out_event  (window_event),
    .out_ready  (window_ready),
    .counts     (window_counts),
    .empty      (window_empty)
  );

  // output FIFO and port
  logic   fifo_valid;
  event_t fifo_event;
  logic   fifo_ready;
  logic   fifo_nonempty;
  logic [23:0] port_data;
  logic [CHIP_COUNTS-1:0] port_counts;

  out_fifo u_out_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (window_valid),
    .in_event  (window_event),
    .in_ready  (window_ready),
    .out_valid (fifo_valid),
    .out_event (fifo_event),
    .out_ready (fifo_ready),
    .nonempty  (fifo_nonempty)
  );

  out_port u_out_port (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .run_arm   (run_arm),
    .in_valid  (fifo_valid),
    .in_event  (fifo_event),
    .in_ready  (fifo_ready),
    .out_frame (out_frame),
    .out_data  (port_data),
    .counts    (port_counts)
  );

  clock_forward u_clock_forward (
    .clk     (clk),
    .out_clk (out_clk)
  );

  // scan outputs on out_data[5:0]
  // The scan inputs stay low here. The layout joins the end of each chain to
  // its mux after placement.
  assign out_data[23:6] = port_data[23:6];
  for (genvar chain = 0; chain < 6; chain++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .port_data (port_data[chain]),
      .scan_data (1'b0),
      .test_mode (test_mode),
      .data_out  (out_data[chain])
    );
  end

  // configuration ring
  logic        ring_frame_toggle;
  logic [43:0] ring_frame;
  logic [31:0] ring_result;

  clock_mux u_ring_clock_mux (
    .clk_func  (ring_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (ring_clock)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clock),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  config_ring u_config_ring (
    .ring_clk     (ring_clock),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .ring_in      (ring_in),
    .ring_load    (ring_load),
    .ring_out     (ring_out),
    .frame_toggle (ring_frame_toggle),
    .frame        (ring_frame),
    .result       (ring_result)
  );

  config_regs u_config_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .orbit            (orbit),
    .frame_toggle     (ring_frame_toggle),
    .frame            (ring_frame),
    .result           (ring_result),
    .settings         (settings),
    .run_arm          (run_arm),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .link_locked      (link_locked_flags),
    .link_present     (link_present_flags),
    .link_busy        (link_busy_flags),
    .link_counts      (link_counts),
    .chip_counts      (merge_counts | bunch_counts | window_counts | port_counts),
    .fifo_nonempty    (fifo_nonempty),
    .busy             (busy)
  );

endmodule
