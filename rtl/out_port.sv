// Output port serializer

module out_port
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   run_arm,
  input  logic                   in_valid,
  input  event_t                 in_event,
  output logic                   in_ready,
  output logic                   out_frame,
  output logic [23:0]            out_data,
  output logic [CHIP_COUNTS-1:0] counts
);

  logic [23:0] low_word;
  logic [8:0]  last_orbit;
  logic        last_orbit_valid;
  logic        orbit_frame;
  logic        orbit_known;
  logic        send_orbit;
  logic        send_event;

  // An arm in this cycle already counts, so the next frame is an orbit word.
  assign orbit_known = last_orbit_valid && !run_arm && (in_event.orbit == last_orbit);

  // start frames only after a second word or idle
  assign in_ready   = !out_frame && orbit_known;
  assign send_event = in_valid && in_ready;
  assign send_orbit = in_valid && !out_frame && !orbit_known;

  // drive the output flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_frame   <= 1'b0;
      out_data    <= '0;
      orbit_frame <= 1'b0;
    end else begin
      orbit_frame <= send_orbit;
      if (send_orbit) begin
        out_frame <= 1'b1;
        out_data  <= {3'd7, 21'd0};
      end else if (send_event) begin
        out_frame <= 1'b1;
        out_data  <= in_event[47:24];
      end else if (out_frame) begin
        out_frame <= 1'b0;
        out_data  <= low_word;
      end else begin
        out_data  <= '0;
      end
    end
  end

  // hold the second word of a frame
  logic low_word_clk;
  logic low_word_load;

  assign low_word_load = send_orbit || send_event;

  clock_gate u_low_word_gate (
    .clk         (clk),
    .enable      (low_word_load),
    .test_enable (scan_en),
    .gated_clk   (low_word_clk)
  );

  always_ff @(posedge low_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_word <= '0;
    end else if (send_orbit) begin
      low_word <= {15'd0, in_event.orbit};
    end else begin
      low_word <= in_event[23:0];
    end
  end

  // remember the last orbit sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_orbit       <= '0;
      last_orbit_valid <= 1'b0;
    end else begin
      if (send_orbit) begin
        last_orbit       <= in_event.orbit;
        last_orbit_valid <= 1'b1;
      end else if (run_arm) begin
        last_orbit_valid <= 1'b0;
      end
    end
  end

  // count frames as their first word shows
  always_comb begin
    counts                       = '0;
    counts[COUNT_OUT_FRAME]      = out_frame;
    counts[COUNT_OUT_EVENT]      = out_frame && !orbit_frame;
    counts[COUNT_OUT_ORBIT_WORD] = orbit_frame;
  end

endmodule
