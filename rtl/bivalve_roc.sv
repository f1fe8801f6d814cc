// Bivalve-ROC chip top

module bivalve_roc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         orbit,
  input  wire         scan_en,
  input  wire         test_mode,
  output wire         busy,

  input  wire         link0_clk,
  input  wire  [3:0]  link0_data,
  input  wire         link1_clk,
  input  wire  [3:0]  link1_data,
  input  wire         link2_clk,
  input  wire  [3:0]  link2_data,
  input  wire         link3_clk,
  input  wire  [3:0]  link3_data,
  input  wire         link4_clk,
  input  wire  [3:0]  link4_data,
  input  wire         link5_clk,
  input  wire  [3:0]  link5_data,

  input  wire         ring_clk,
  input  wire         ring_in,
  input  wire         ring_load,
  output wire         ring_out,

  output wire         out_clk,
  output wire         out_frame,
  output wire  [23:0] out_data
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

  // pad-side nets of the inputs
  wire clk_pad;
  wire rst_n_pad;
  wire orbit_pad;
  wire scan_en_pad;
  wire test_mode_pad;
  wire ring_clk_pad;
  wire ring_in_pad;
  wire ring_load_pad;
  wire link0_clk_pad;
  wire link1_clk_pad;
  wire link2_clk_pad;
  wire link3_clk_pad;
  wire link4_clk_pad;
  wire link5_clk_pad;
  assign clk_pad = clk;
  assign rst_n_pad = rst_n;
  assign orbit_pad = orbit;
  assign scan_en_pad = scan_en;
  assign test_mode_pad = test_mode;
  assign ring_clk_pad = ring_clk;
  assign ring_in_pad = ring_in;
  assign ring_load_pad = ring_load;
  assign link0_clk_pad = link0_clk;
  assign link1_clk_pad = link1_clk;
  assign link2_clk_pad = link2_clk;
  assign link3_clk_pad = link3_clk;
  assign link4_clk_pad = link4_clk;
  assign link5_clk_pad = link5_clk;

  // control and clock inputs
  sg13g2_IOPadIn u_pad_clk       (.pad(clk_pad),       .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n     (.pad(rst_n_pad),     .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_orbit     (.pad(orbit_pad),     .p2c(core_orbit));
  sg13g2_IOPadIn u_pad_scan_en   (.pad(scan_en_pad),   .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pad), .p2c(core_test_mode));
  sg13g2_IOPadOut16mA u_pad_busy (.pad(busy),      .c2p(core_busy));

  // ring
  sg13g2_IOPadIn u_pad_ring_clk  (.pad(ring_clk_pad),  .p2c(core_ring_clk));
  sg13g2_IOPadIn u_pad_ring_in   (.pad(ring_in_pad),   .p2c(core_ring_in));
  sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load_pad), .p2c(core_ring_load));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(core_ring_out));

  // links
  sg13g2_IOPadIn u_pad_link0_clk (.pad(link0_clk_pad), .p2c(core_link_clk[0]));
  sg13g2_IOPadIn u_pad_link1_clk (.pad(link1_clk_pad), .p2c(core_link_clk[1]));
  sg13g2_IOPadIn u_pad_link2_clk (.pad(link2_clk_pad), .p2c(core_link_clk[2]));
  sg13g2_IOPadIn u_pad_link3_clk (.pad(link3_clk_pad), .p2c(core_link_clk[3]));
  sg13g2_IOPadIn u_pad_link4_clk (.pad(link4_clk_pad), .p2c(core_link_clk[4]));
  sg13g2_IOPadIn u_pad_link5_clk (.pad(link5_clk_pad), .p2c(core_link_clk[5]));

  // one flat vector keeps the pad pins plain wires
  wire [23:0] link_data_pad;
  assign link_data_pad[3:0]   = link0_data;
  assign link_data_pad[7:4]   = link1_data;
  assign link_data_pad[11:8]  = link2_data;
  assign link_data_pad[15:12] = link3_data;
  assign link_data_pad[19:16] = link4_data;
  assign link_data_pad[23:20] = link5_data;

  for (genvar link = 0; link < 6; link++) begin : g_link_pad
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      sg13g2_IOPadIn u_pad (
        .pad(link_data_pad[4 * link + lane]), .p2c(core_link_data[link][lane])
      );
    end
  end

  // output port
  sg13g2_IOPadOut30mA u_pad_out_clk   (.pad(out_clk),   .c2p(core_out_clk));
  sg13g2_IOPadOut30mA u_pad_out_frame (.pad(out_frame), .c2p(core_out_frame));

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_out_pad
    sg13g2_IOPadOut30mA u_pad (
      .pad(out_data[bit_index]), .c2p(core_out_data[bit_index])
    );
  end

  // supplies, two core pairs and one I/O pair per side
  for (genvar side = 0; side < 4; side++) begin : g_supply
    (* keep *) sg13g2_IOPadVdd   u_vdd_0   ();
    (* keep *) sg13g2_IOPadVdd   u_vdd_1   ();
    (* keep *) sg13g2_IOPadVss   u_vss_0   ();
    (* keep *) sg13g2_IOPadVss   u_vss_1   ();
    (* keep *) sg13g2_IOPadIOVdd u_iovdd   ();
    (* keep *) sg13g2_IOPadIOVss u_iovss   ();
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
