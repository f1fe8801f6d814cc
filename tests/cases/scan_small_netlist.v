// Small stitched netlist for the scan shift check

module bivalve_roc (busy, clk, link0_clk, link1_clk, link2_clk, link3_clk, link4_clk, link5_clk,
    orbit, out_clk, out_frame, ring_clk, ring_in, ring_load, ring_out, rst_n, scan_en, test_mode,
    link0_data, link1_data, link2_data, link3_data, link4_data, link5_data, out_data);
 output busy;
 input clk;
 input link0_clk;
 input link1_clk;
 input link2_clk;
 input link3_clk;
 input link4_clk;
 input link5_clk;
 input orbit;
 output out_clk;
 output out_frame;
 input ring_clk;
 input ring_in;
 input ring_load;
 output ring_out;
 input rst_n;
 input scan_en;
 input test_mode;
 input [3:0] link0_data;
 input [3:0] link1_data;
 input [3:0] link2_data;
 input [3:0] link3_data;
 input [3:0] link4_data;
 input [3:0] link5_data;
 output [23:0] out_data;

 wire clk_core;
 wire clknet_0;
 wire clknet_1;
 wire clknet_2;
 wire link0_clk_core;
 wire link0_clk_muxed;
 wire ring_clk_core;
 wire ring_clk_muxed;
 wire rst_n_core;
 wire scan_en_core;
 wire scan_en_buffered;
 wire test_mode_core;
 wire low;
 wire high;
 wire [5:0] scan_in;
 wire [5:0] scan_end;
 wire [5:0] out_core;
 wire c0_q0;
 wire c0_lockup;
 wire c0_delayed;
 wire c0_q1;
 wire c1_q0;
 wire c1_q1;
 wire c2_q0;
 wire c2_buffered;
 wire c2_q1;
 wire c3_q0;
 wire c3_q1;
 wire c4_q0;
 wire c4_lockup;
 wire c4_q1;
 wire c5_q0;

 // pads
 sg13g2_IOPadIn u_pad_clk (.p2c(clk_core), .pad(clk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(rst_n_core), .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(scan_en_core), .pad(scan_en));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(test_mode_core), .pad(test_mode));
 sg13g2_IOPadIn u_pad_link0_clk (.p2c(link0_clk_core), .pad(link0_clk));
 sg13g2_IOPadIn u_pad_ring_clk (.p2c(ring_clk_core), .pad(ring_clk));
 sg13g2_IOPadIn \g_link_pad[0].g_lane[0].u_pad  (.p2c(scan_in[0]), .pad(link0_data[0]));
 sg13g2_IOPadIn \g_link_pad[1].g_lane[0].u_pad  (.p2c(scan_in[1]), .pad(link1_data[0]));
 sg13g2_IOPadIn \g_link_pad[2].g_lane[0].u_pad  (.p2c(scan_in[2]), .pad(link2_data[0]));
 sg13g2_IOPadIn \g_link_pad[3].g_lane[0].u_pad  (.p2c(scan_in[3]), .pad(link3_data[0]));
 sg13g2_IOPadIn \g_link_pad[4].g_lane[0].u_pad  (.p2c(scan_in[4]), .pad(link4_data[0]));
 sg13g2_IOPadIn \g_link_pad[5].g_lane[0].u_pad  (.p2c(scan_in[5]), .pad(link5_data[0]));
 sg13g2_IOPadOut30mA \g_out_pad[0].u_pad  (.c2p(out_core[0]), .pad(out_data[0]));
 sg13g2_IOPadOut30mA \g_out_pad[1].u_pad  (.c2p(out_core[1]), .pad(out_data[1]));
 sg13g2_IOPadOut30mA \g_out_pad[2].u_pad  (.c2p(out_core[2]), .pad(out_data[2]));
 sg13g2_IOPadOut30mA \g_out_pad[3].u_pad  (.c2p(out_core[3]), .pad(out_data[3]));
 sg13g2_IOPadOut30mA \g_out_pad[4].u_pad  (.c2p(out_core[4]), .pad(out_data[4]));
 sg13g2_IOPadOut30mA \g_out_pad[5].u_pad  (.c2p(out_core[5]), .pad(out_data[5]));

 // ties, scan enable buffer and clock tree with a deeper branch
 sg13g2_tielo u_tie_low (.L_LO(low));
 sg13g2_tiehi u_tie_high (.L_HI(high));
 sg13g2_buf_2 u_scan_en_buffer (.A(scan_en_core), .X(scan_en_buffered));
 sg13g2_buf_8 clkbuf_0 (.A(clk_core), .X(clknet_0));
 sg13g2_buf_8 clkbuf_1 (.A(clknet_0), .X(clknet_1));
 sg13g2_buf_8 clkbuf_2 (.A(clknet_1), .X(clknet_2));
 sg13g2_mux2_2 \u_core.g_link[0].u_clock_mux.u_cell  (.A0(link0_clk_core), .A1(clknet_0), .S(test_mode_core), .X(link0_clk_muxed));
 sg13g2_mux2_2 \u_core.u_ring_clock_mux.u_cell  (.A0(ring_clk_core), .A1(clknet_1), .S(test_mode_core), .X(ring_clk_muxed));

 // chain 0: link 0 domain, lockup, hold delay, core domain
 sg13g2_sdfrbpq_1 \u_core.g_link[0].capture[0]  (.Q(c0_q0), .CLK(link0_clk_muxed), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[0]), .SCE(scan_en_buffered));
 sg13g2_dllrq_1 scan_lockup_0_0 (.Q(c0_lockup), .D(c0_q0), .GATE_N(link0_clk_muxed), .RESET_B(high));
 sg13g2_dlygate4sd3_1 hold1 (.A(c0_lockup), .X(c0_delayed));
 sg13g2_sdfrbpq_1 \u_core.u_merge_tree.head[0]  (.Q(c0_q1), .CLK(clknet_2), .RESET_B(rst_n_core), .D(c0_q0), .SCD(c0_delayed), .SCE(scan_en_buffered));
 sg13g2_sdfrbp_1 \u_core.u_merge_tree.head[1]  (.Q(scan_end[0]), .CLK(clknet_0), .RESET_B(rst_n_core), .D(low), .SCD(c0_q1), .SCE(scan_en_buffered));

 // chain 1
 sg13g2_sdfrbpq_1 \u_core.g_link[1].capture[0]  (.Q(c1_q0), .CLK(clknet_0), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[1]), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[1].capture[1]  (.Q(c1_q1), .CLK(clknet_2), .RESET_B(rst_n_core), .D(c1_q0), .SCD(c1_q0), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_2 \u_core.g_link[1].capture[2]  (.Q(scan_end[1]), .CLK(clknet_1), .RESET_B(rst_n_core), .D(low), .SCD(c1_q1), .SCE(scan_en_buffered));

 // chain 2, through a buffer
 sg13g2_sdfrbpq_1 \u_core.g_link[2].capture[0]  (.Q(c2_q0), .CLK(clknet_2), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[2]), .SCE(scan_en_buffered));
 sg13g2_buf_1 hold2 (.A(c2_q0), .X(c2_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[2].capture[1]  (.Q(c2_q1), .CLK(clknet_0), .RESET_B(rst_n_core), .D(low), .SCD(c2_buffered), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[2].capture[2]  (.Q(scan_end[2]), .CLK(clknet_1), .RESET_B(rst_n_core), .D(low), .SCD(c2_q1), .SCE(scan_en_buffered));

 // chain 3
 sg13g2_sdfrbpq_1 \u_core.g_link[3].capture[0]  (.Q(c3_q0), .CLK(clknet_1), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[3]), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[3].capture[1]  (.Q(c3_q1), .CLK(clknet_0), .RESET_B(rst_n_core), .D(low), .SCD(c3_q0), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[3].capture[2]  (.Q(scan_end[3]), .CLK(clknet_2), .RESET_B(rst_n_core), .D(low), .SCD(c3_q1), .SCE(scan_en_buffered));

 // chain 4: ring domain, lockup, core domain
 sg13g2_sdfrbpq_1 \u_core.u_config_ring.shift[0]  (.Q(c4_q0), .CLK(ring_clk_muxed), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[4]), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.u_config_ring.shift[1]  (.Q(c4_q1), .CLK(ring_clk_muxed), .RESET_B(rst_n_core), .D(low), .SCD(c4_q0), .SCE(scan_en_buffered));
 sg13g2_dllrq_1 scan_lockup_4_0 (.Q(c4_lockup), .D(c4_q1), .GATE_N(ring_clk_muxed), .RESET_B(high));
 sg13g2_sdfrbpq_1 \u_core.u_config_regs.value[0]  (.Q(scan_end[4]), .CLK(clknet_0), .RESET_B(rst_n_core), .D(low), .SCD(c4_lockup), .SCE(scan_en_buffered));

 // chain 5, one flop shorter
 sg13g2_sdfrbpq_1 \u_core.g_link[5].capture[0]  (.Q(c5_q0), .CLK(clknet_2), .RESET_B(rst_n_core), .D(low), .SCD(scan_in[5]), .SCE(scan_en_buffered));
 sg13g2_sdfrbpq_1 \u_core.g_link[5].capture[1]  (.Q(scan_end[5]), .CLK(clknet_1), .RESET_B(rst_n_core), .D(low), .SCD(c5_q0), .SCE(scan_en_buffered));

 // scan output selects
 sg13g2_mux2_2 \u_core.g_scan_out[0].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[0]), .S(test_mode_core), .X(out_core[0]));
 sg13g2_mux2_2 \u_core.g_scan_out[1].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[1]), .S(test_mode_core), .X(out_core[1]));
 sg13g2_mux2_2 \u_core.g_scan_out[2].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[2]), .S(test_mode_core), .X(out_core[2]));
 sg13g2_mux2_2 \u_core.g_scan_out[3].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[3]), .S(test_mode_core), .X(out_core[3]));
 sg13g2_mux2_2 \u_core.g_scan_out[4].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[4]), .S(test_mode_core), .X(out_core[4]));
 sg13g2_mux2_2 \u_core.g_scan_out[5].u_scan_out_mux.u_cell  (.A0(low), .A1(scan_end[5]), .S(test_mode_core), .X(out_core[5]));
endmodule
