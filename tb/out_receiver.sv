// Output port receiver

module out_receiver
  import roc_tb_pkg::*;
(
  input logic        out_clk,
  input logic        out_frame,
  input logic [23:0] out_data
);

  bit          second_half;
  logic [23:0] first_half;

  function automatic void take_word(logic [47:0] word);
    seen_word_t seen;
    logic [23:0] event_time;
    if (word[47:45] == 3'd7) begin
      if (word[44:9] != '0) begin
        fail($sformatf("orbit word %012h has bits set outside link and orbit", word));
      end
      orbit_known   = 1'b1;
      orbit_current = word[8:0];
      orbit_words_seen++;
    end else begin
      if (!orbit_known) begin
        fail($sformatf("event %012h without an orbit word before it", word));
      end
      event_time = {orbit_current, word[28:19], word[18:14]};
      if (order_valid && time_before(event_time, order_last)) begin
        fail($sformatf("event time %06h after %06h goes backwards", event_time, order_last));
      end
      order_valid = 1'b1;
      order_last  = event_time;
      events_seen++;
    end
    seen.word = word;
    seen.at   = $realtime;
    seen_words.push_back(seen);
    match_words();
  endfunction

  // sample on the forwarded clock
  always @(posedge out_clk) begin
    if (!judge_outputs) begin
      second_half = 1'b0;
    end else if ($isunknown({out_frame, out_data})) begin
      fail($sformatf("output port unknown: out_frame %b out_data %h", out_frame, out_data));
      second_half = 1'b0;
    end else if (expect_idle) begin
      if (out_frame || out_data != '0) begin
        fail($sformatf("output port not idle in reset: out_frame %b out_data %h", out_frame, out_data));
      end
      second_half = 1'b0;
    end else if (chip_in_reset) begin
      // a reset cuts the frame under way, and the model drops it too
      second_half = 1'b0;
    end else if (second_half) begin
      if (out_frame) begin
        fail("out_frame high in the second cycle of a frame");
      end
      second_half = 1'b0;
      take_word({first_half, out_data});
    end else if (out_frame) begin
      second_half = 1'b1;
      first_half  = out_data;
      frames_seen++;
      if (log_frames) begin
        frame_log.push_back($realtime);
      end
    end else begin
      if (out_data != '0) begin
        fail($sformatf("idle cycle with out_data %h", out_data));
      end
    end
  end

endmodule
