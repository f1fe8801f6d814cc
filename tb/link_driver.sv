// Front-end link driver

module link_driver
  import roc_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  output logic       link_clk,
  output logic [3:0] link_data
);

  frame_t      current;
  int          nibble;
  logic [51:0] bits;

  // forwarded clock, stopped on request
  initial begin
    link_clk = 1'b0;
    #(link_phase[LINK]);
    forever begin
      if (link_clock_stopped[LINK]) begin
        link_clk = 1'b0;
        wait (!link_clock_stopped[LINK]);
      end
      link_clk = 1'b1;
      #(link_period[LINK] / 2.0);
      link_clk = 1'b0;
      #(link_period[LINK] / 2.0);
    end
  end

  // take the next queued frame, or an idle marker when none waits
  function automatic frame_t next_frame();
    frame_t    frame;
    frame_list frames;
    frames = link_queue[LINK];
    if (frames.items.size() > 0) begin
      frame = frames.items.pop_front();
    end else begin
      frame = marker_frame(auto_time[LINK]);
      auto_markers_sent[LINK]++;
    end
    return frame;
  endfunction

  // lanes change 2 ns after the rising edge, inside the input window
  initial begin
    link_data = 4'h0;
    nibble    = FRAME_NIBBLES;
    current   = gap_frame(0);
    forever begin
      @(posedge link_clk);
      #2.0;
      if (nibble >= current.nibbles) begin
        if (current.nibbles == FRAME_NIBBLES) begin
          frames_sent[LINK]++;
        end
        current = next_frame();
        nibble  = 0;
        bits    = {current.header, current.payload};
      end
      if (current.nibbles == FRAME_NIBBLES) begin
        link_data = bits[51 - 4 * nibble -: 4];
      end else begin
        link_data = 4'h0;
      end
      nibble++;
    end
  end

endmodule
