// Bivalve-ROC chip top

module bivalve_roc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        orbit,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        busy,

  input  logic        link0_clk,
  input  logic [3:0]  link0_data,
  input  logic        link1_clk,
  input  logic [3:0]  link1_data,
  input  logic        link2_clk,
  input  logic [3:0]  link2_data,
  input  logic        link3_clk,
  input  logic [3:0]  link3_data,
  input  logic        link4_clk,
  input  logic [3:0]  link4_data,
  input  logic        link5_clk,
  input  logic [3:0]  link5_data,

  input  logic        ring_clk,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,

  output logic        out_clk,
  output logic        out_frame,
  output logic [23:0] out_data
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_orbit;
  logic        core_scan_en;
  logic        core_test_mode;
  logic        core_busy;
  logic [5:0]  core_link_clk;
  logic [3:0]  core_link_data [6];
  logic        core_ring_clk;
  logic        core_ring_in;
  logic        core_ring_load;
  logic        core_ring_out;
  logic        core_out_clk;
  logic        core_out_frame;
  logic [23:0] core_out_data;

  // control and clock inputs
  sg13g2_IOPadIn u_pad_clk       (.pad(clk),       .p2c(core_clk),       .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n),     .p2c(core_rst_n),     .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_orbit     (.pad(orbit),     .p2c(core_orbit),     .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en),   .p2c(core_scan_en),   .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadOut16mA u_pad_busy (.pad(busy),      .c2p(core_busy),      .iovdd(), .iovss(), .vdd(), .vss());

  // ring
  sg13g2_IOPadIn u_pad_ring_clk  (.pad(ring_clk),  .p2c(core_ring_clk),  .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_ring_in   (.pad(ring_in),   .p2c(core_ring_in),   .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load), .p2c(core_ring_load), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(core_ring_out), .iovdd(), .iovss(), .vdd(), .vss());

  // links
  sg13g2_IOPadIn u_pad_link0_clk (.pad(link0_clk), .p2c(core_link_clk[0]), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_link1_clk (.pad(link1_clk), .p2c(core_link_clk[1]), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_link2_clk (.pad(link2_clk), .p2c(core_link_clk[2]), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_link3_clk (.pad(link3_clk), .p2c(core_link_clk[3]), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_link4_clk (.pad(link4_clk), .p2c(core_link_clk[4]), .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadIn u_pad_link5_clk (.pad(link5_clk), .p2c(core_link_clk[5]), .iovdd(), .iovss(), .vdd(), .vss());

  logic [3:0] link_data_pad [6];
  assign link_data_pad[0] = link0_data;
  assign link_data_pad[1] = link1_data;
  assign link_data_pad[2] = link2_data;
  assign link_data_pad[3] = link3_data;
  assign link_data_pad[4] = link4_data;
  assign link_data_pad[5] = link5_data;

  for (genvar link = 0; link < 6; link++) begin : g_link_pad
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      sg13g2_IOPadIn u_pad (
        .pad(link_data_pad[link][lane]), .p2c(core_link_data[link][lane]),
        .iovdd(), .iovss(), .vdd(), .vss()
      );
    end
  end

  // output port
  sg13g2_IOPadOut30mA u_pad_out_clk   (.pad(out_clk),   .c2p(core_out_clk),   .iovdd(), .iovss(), .vdd(), .vss());
  sg13g2_IOPadOut30mA u_pad_out_frame (.pad(out_frame), .c2p(core_out_frame), .iovdd(), .iovss(), .vdd(), .vss());

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_out_pad
    sg13g2_IOPadOut30mA u_pad (
      .pad(out_data[bit_index]), .c2p(core_out_data[bit_index]),
      .iovdd(), .iovss(), .vdd(), .vss()
    );
  end

  // supplies, two core pairs and one I/O pair per side
  for (genvar side = 0; side < 4; side++) begin : g_supply
    (* keep *) sg13g2_IOPadVdd   u_vdd_0   (.iovdd(), .iovss(), .vdd(), .vss());
    (* keep *) sg13g2_IOPadVdd   u_vdd_1   (.iovdd(), .iovss(), .vdd(), .vss());
    (* keep *) sg13g2_IOPadVss   u_vss_0   (.iovdd(), .iovss(), .vdd(), .vss());
    (* keep *) sg13g2_IOPadVss   u_vss_1   (.iovdd(), .iovss(), .vdd(), .vss());
    (* keep *) sg13g2_IOPadIOVdd u_iovdd   (.iovdd(), .iovss(), .vdd(), .vss());
    (* keep *) sg13g2_IOPadIOVss u_iovss   (.iovdd(), .iovss(), .vdd(), .vss());
  end

  roc_core u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .orbit     (core_orbit),
    .scan_en   (core_scan_en),
    .test_mode (core_test_mode),
    .busy      (core_busy),
    .link_clk  (core_link_clk),
    .link_data (core_link_data),
    .ring_clk  (core_ring_clk),
    .ring_in   (core_ring_in),
    .ring_load (core_ring_load),
    .ring_out  (core_ring_out),
    .out_clk   (core_out_clk),
    .out_frame (core_out_frame),
    .out_data  (core_out_data)
  );

endmodule
