// Settings, status and counters

module config_regs
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   orbit,
  input  logic                   frame_toggle,
  input  logic [43:0]            frame,
  output logic [31:0]            result,
  output settings_t              settings,
  output logic                   run_arm,
  output logic                   table_request,
  output logic                   table_write,
  output logic [9:0]             table_address,
  output logic [31:0]            table_write_data,
  input  logic                   table_done,
  input  logic [31:0]            table_read_data,
  input  logic [5:0]             link_locked,
  input  logic [5:0]             link_present,
  input  logic [5:0]             link_busy,
  input  logic [LINK_COUNTS-1:0] link_counts [NUM_LINKS],
  input  logic [CHIP_COUNTS-1:0] chip_counts,
  input  logic                   fifo_nonempty,
  output logic                   busy
);

  localparam logic [10:0] ADDRESS_CONTROL        = 11'h400;
  localparam logic [10:0] ADDRESS_START_ORBIT    = 11'h401;
  localparam logic [10:0] ADDRESS_COINC_TIME     = 11'h402;
  localparam logic [10:0] ADDRESS_HARMONIC       = 11'h403;
  localparam logic [10:0] ADDRESS_GATE_ENABLE    = 11'h404;
  localparam logic [10:0] ADDRESS_BUSY_THRESHOLD = 11'h405;
  localparam logic [10:0] ADDRESS_BUSY_HYSTERESIS = 11'h406;
  localparam logic [10:0] ADDRESS_STATUS         = 11'h408;
  localparam logic [10:0] ADDRESS_ORBIT_COUNT    = 11'h409;
  localparam logic [10:0] ADDRESS_CHIP_COUNTERS  = 11'h40A;
  localparam logic [10:0] ADDRESS_LINK_COUNTERS  = 11'h420;

  // detect a new frame
  logic toggle_synced;
  logic toggle_seen;
  logic strobe;

  sync_2ff u_frame_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (frame_toggle),
    .sync_out (toggle_synced)
  );

  assign strobe = (toggle_synced != toggle_seen);

  // The frame is stable from the toggle until the next load, at least 44 ring
  // cycles later, so it is taken into core registers without synchronizers.
  logic        command_clk;
  logic        command_write;
  logic [10:0] command_address;
  logic [31:0] command_data;
  logic        execute;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (strobe),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= frame[43];
    command_address <= frame[42:32];
    command_data <= frame[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      execute <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
      execute <= strobe;
    end
  end

  // decode the command
  logic table_access;
  logic register_write;
  logic register_read;
  logic write_control;
  logic write_start_orbit;
  logic write_coinc_time;
  logic write_harmonic;
  logic write_gate_enable;
  logic write_busy_threshold;
  logic write_busy_hysteresis;

  assign table_access = execute && !command_address[10];
  assign register_write = execute && command_address[10] && command_write;
  assign register_read = execute && command_address[10] && !command_write;
  assign write_control = register_write && (command_address == ADDRESS_CONTROL);
  assign write_start_orbit = register_write && (command_address == ADDRESS_START_ORBIT);
  assign write_coinc_time = register_write && (command_address == ADDRESS_COINC_TIME);
  assign write_harmonic = register_write && (command_address == ADDRESS_HARMONIC);
  assign write_gate_enable = register_write && (command_address == ADDRESS_GATE_ENABLE);
  assign write_busy_threshold = register_write && (command_address == ADDRESS_BUSY_THRESHOLD);
  assign write_busy_hysteresis = register_write && (command_address == ADDRESS_BUSY_HYSTERESIS);

  // hold the settings
  logic [5:0]  link_enable;
  logic        merge_hold;
  logic [8:0]  start_orbit;
  logic [7:0]  coinc_time;
  logic [10:0] harmonic;
  logic [7:0]  gate_enable;
  logic [10:0] busy_threshold;
  logic [10:0] busy_hysteresis;

  assign settings.link_enable = link_enable;
  assign settings.merge_hold = merge_hold;
  assign settings.start_orbit = start_orbit;
  assign settings.coinc_time = coinc_time;
  assign settings.harmonic = harmonic;
  assign settings.gate_enable = gate_enable;
  assign settings.busy_threshold = busy_threshold;

  // release mark of a busy link
  assign settings.busy_release = (busy_hysteresis < busy_threshold) ? busy_threshold - busy_hysteresis : 11'd0;

  logic control_clk;
  logic start_orbit_clk;
  logic coinc_time_clk;
  logic harmonic_clk;
  logic gate_enable_clk;
  logic busy_threshold_clk;
  logic busy_hysteresis_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= '0;
      merge_hold <= 1'b0;
    end else begin
      link_enable <= command_data[5:0];
      merge_hold <= command_data[6];
    end
  end

  clock_gate u_start_orbit_gate (
    .clk         (clk),
    .enable      (write_start_orbit),
    .test_enable (scan_en),
    .gated_clk   (start_orbit_clk)
  );

  always_ff @(posedge start_orbit_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_orbit <= '0;
    end else begin
      start_orbit <= command_data[8:0];
    end
  end

  clock_gate u_coinc_time_gate (
    .clk         (clk),
    .enable      (write_coinc_time),
    .test_enable (scan_en),
    .gated_clk   (coinc_time_clk)
  );

  always_ff @(posedge coinc_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      coinc_time <= 8'd16;
    end else begin
      coinc_time <= command_data[7:0];
    end
  end

  clock_gate u_harmonic_gate (
    .clk         (clk),
    .enable      (write_harmonic),
    .test_enable (scan_en),
    .gated_clk   (harmonic_clk)
  );

  always_ff @(posedge harmonic_clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic <= 11'd1024;
    end else begin
      harmonic <= command_data[10:0];
    end
  end

  clock_gate u_gate_enable_gate (
    .clk         (clk),
    .enable      (write_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gate_enable_clk)
  );

  always_ff @(posedge gate_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 8'hFF;
    end else begin
      gate_enable <= command_data[7:0];
    end
  end

  clock_gate u_busy_threshold_gate (
    .clk         (clk),
    .enable      (write_busy_threshold),
    .test_enable (scan_en),
    .gated_clk   (busy_threshold_clk)
  );

  always_ff @(posedge busy_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_threshold <= 11'd768;
    end else begin
      busy_threshold <= command_data[10:0];
    end
  end

  clock_gate u_busy_hysteresis_gate (
    .clk         (clk),
    .enable      (write_busy_hysteresis),
    .test_enable (scan_en),
    .gated_clk   (busy_hysteresis_clk)
  );

  always_ff @(posedge busy_hysteresis_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_hysteresis <= '0;
    end else begin
      busy_hysteresis <= command_data[10:0];
    end
  end

  // arm a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_arm <= 1'b0;
    end else begin
      run_arm <= write_control && command_data[7];
    end
  end

  // request table accesses until the bunch window answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else begin
      if (table_access) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
    end
  end

  assign table_write = command_write;
  assign table_address = command_address[9:0];
  assign table_write_data = command_data;

  // count orbits
  logic orbit_synced;
  logic orbit_seen;
  logic orbit_edge;

  // The synchronizer and the last level follow orbit through reset, so that
  // a level that is high when the reset ends is not taken as an edge.
  sync_2ff #(
    .CLEARED (1'b0)
  ) u_orbit_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (orbit),
    .sync_out (orbit_synced)
  );

  always_ff @(posedge clk) begin
    orbit_seen <= orbit_synced;
  end

  assign orbit_edge = orbit_synced && !orbit_seen;

  logic        orbit_count_clk;
  logic [31:0] orbit_count;

  clock_gate u_orbit_count_gate (
    .clk         (clk),
    .enable      (orbit_edge),
    .test_enable (scan_en),
    .gated_clk   (orbit_count_clk)
  );

  always_ff @(posedge orbit_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      orbit_count <= '0;
    end else begin
      orbit_count <= orbit_count + 32'd1;
    end
  end

  // count chip events
  logic [31:0] chip_counter [CHIP_COUNTS];

  for (genvar index = 0; index < CHIP_COUNTS; index++) begin : g_chip_counter
    logic        counter_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (chip_counts[index] || run_arm),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (run_arm) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign chip_counter[index] = value;
  end

  // count link events
  logic [15:0] link_counter [NUM_LINKS][LINK_COUNTS];

  for (genvar link = 0; link < NUM_LINKS; link++) begin : g_link
    for (genvar index = 0; index < LINK_COUNTS; index++) begin : g_counter
      logic        counter_clk;
      logic [15:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (link_counts[link][index] || run_arm),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always_ff @(posedge counter_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (run_arm) begin
          value <= '0;
        end else begin
          value <= value + 16'd1;
        end
      end

      assign link_counter[link][index] = value;
    end
  end

  // record each link's busy history
  // A link busy in the cycle of the run arm keeps its bit, so that a run
  // never starts with a busy link reported clean.
  logic [5:0] busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= link_busy | (busy_seen & ~{6{run_arm}});
    end
  end

  // select read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (command_address == ADDRESS_CONTROL) begin
      read_value |= 32'({merge_hold, link_enable});
    end
    if (command_address == ADDRESS_START_ORBIT) begin
      read_value |= 32'(start_orbit);
    end
    if (command_address == ADDRESS_COINC_TIME) begin
      read_value |= 32'(coinc_time);
    end
    if (command_address == ADDRESS_HARMONIC) begin
      read_value |= 32'(harmonic);
    end
    if (command_address == ADDRESS_GATE_ENABLE) begin
      read_value |= 32'(gate_enable);
    end
    if (command_address == ADDRESS_BUSY_THRESHOLD) begin
      read_value |= 32'(busy_threshold);
    end
    if (command_address == ADDRESS_BUSY_HYSTERESIS) begin
      read_value |= 32'(busy_hysteresis);
    end
    if (command_address == ADDRESS_STATUS) begin
      read_value |= {2'd0, busy_seen, 7'd0, fifo_nonempty, 2'd0, link_present, 2'd0, link_locked};
    end
    if (command_address == ADDRESS_ORBIT_COUNT) begin
      read_value |= orbit_count;
    end
    for (int index = 0; index < CHIP_COUNTS; index++) begin
      if (command_address == ADDRESS_CHIP_COUNTERS + 11'(index)) begin
        read_value |= chip_counter[index];
      end
    end
    for (int link = 0; link < NUM_LINKS; link++) begin
      for (int index = 0; index < LINK_COUNTS; index++) begin
        if (command_address == ADDRESS_LINK_COUNTERS + 11'(LINK_COUNTS * link + index)) begin
          read_value |= 32'(link_counter[link][index]);
        end
      end
    end
  end

  // hold the read result for the next load
  logic result_clk;
  logic table_read_done;

  assign table_read_done = table_request && table_done && !command_write;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (register_read || table_read_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= register_read ? read_value : table_read_data;
    end
  end

  // drive the busy pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b1;
    end else begin
      busy <= |link_busy;
    end
  end

`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The ring keeps at least 44 ring cycles between frames, far longer than a
  // table access takes.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(strobe && table_request));
`endif

endmodule
