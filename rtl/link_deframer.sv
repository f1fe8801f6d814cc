// Link frame deframer

module link_deframer
  import roc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  nibble,
  input  logic        restart,
  output logic        push,
  output logic [2:0]  push_kind,
  output logic [47:0] push_payload
);

  // Kind bits: [2] lock, [1] frame error, [0] marker for a record or unlock for an error.
  localparam logic [2:0] KIND_HIT    = 3'b000;
  localparam logic [2:0] KIND_MARKER = 3'b001;
  localparam logic [2:0] KIND_ERROR  = 3'b010;
  localparam logic [2:0] KIND_UNLOCK = 3'b011;
  localparam logic [2:0] KIND_LOCK   = 3'b100;

  localparam int FRAME_CYCLES = 13;
  localparam int LOCK_HEADERS = 8;
  localparam int UNLOCK_ERRORS = 4;

  logic       locked;
  logic [3:0] position;
  logic [3:0] good_count [FRAME_CYCLES];
  logic       header_valid;
  logic       header_marker;
  logic [1:0] bad_headers;
  logic [43:0] payload;

  logic        good;
  logic        round_end;
  logic [3:0]  count_next;
  logic [12:0] eight;
  logic [12:0] half;
  logic        contested;
  logic        single;
  logic        candidate_valid;
  logic [3:0]  candidate_phase;
  logic        seen;
  logic        several;
  logic        lock_now;
  logic [3:0]  lock_phase;
  logic        header_cycle;
  logic        unlock_now;
  logic        start_hunt;

  // classify the nibble
  assign good = (nibble == HEADER_HIT) || (nibble == HEADER_MARKER);
  assign round_end = (position == 4'(FRAME_CYCLES - 1));

  // count good headers at this position
  always_comb begin
    if (!good) begin
      count_next = '0;
    end else if (good_count[0] == 4'(LOCK_HEADERS)) begin
      count_next = good_count[0];
    end else begin
      count_next = good_count[0] + 4'd1;
    end
  end

  // The counts rotate one place a cycle, so slot k holds position + k and only
  // slot 0 is ever updated. At a round end slot 0 is position 12 and slot k is
  // position k - 1.
  always_comb begin
    for (int p = 0; p < FRAME_CYCLES - 1; p++) begin
      eight[p] = good_count[p + 1][3];
      half[p] = good_count[p + 1][3] | good_count[p + 1][2];
    end
    eight[FRAME_CYCLES - 1] = count_next[3];
    half[FRAME_CYCLES - 1] = count_next[3] | count_next[2];
  end

  // A true header that was hit by a recent bad code can trail a payload group
  // that imitates a header, so no lock while another position holds 4 or more.
  assign contested = |(half & ~eight);

  // find exactly one full position
  always_comb begin
    seen = 1'b0;
    several = 1'b0;
    lock_phase = '0;
    for (int p = 0; p < FRAME_CYCLES; p++) begin
      several = several | (seen & eight[p]);
      seen = seen | eight[p];
      if (eight[p]) begin
        lock_phase = lock_phase | 4'((FRAME_CYCLES - p) % FRAME_CYCLES);
      end
    end
  end

  // A count of 8 takes 8 rounds from the start of the hunt, so no round count
  // is needed to hold off the first decision.
  assign single = seen && !several && !contested;

  // A stream that stops leaves the imitating group full for one round after
  // the true header has gone bad, so the same single winner must stand at two
  // round ends in a row.
  assign lock_now = !restart && !locked && round_end && single && candidate_valid && (candidate_phase == lock_phase);

  // follow the locked frame
  assign header_cycle = locked && (position == 4'd0);
  assign unlock_now = header_cycle && !good && (bad_headers == 2'(UNLOCK_ERRORS - 1));
  assign start_hunt = restart || unlock_now;

  // remember the last round's winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_phase <= '0;
    end else if (start_hunt || locked) begin
      candidate_valid <= 1'b0;
    end else if (round_end) begin
      candidate_valid <= single;
      candidate_phase <= lock_phase;
    end
  end

  // rotate the counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < FRAME_CYCLES; p++) begin
        good_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < FRAME_CYCLES - 1; p++) begin
        good_count[p] <= start_hunt ? 4'd0 : good_count[p + 1];
      end
      good_count[FRAME_CYCLES - 1] <= start_hunt ? 4'd0 : count_next;
    end
  end

  // hunt and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      position <= '0;
    end else if (start_hunt) begin
      locked <= 1'b0;
      position <= '0;
    end else if (lock_now) begin
      locked <= 1'b1;
      position <= lock_phase;
    end else begin
      position <= round_end ? 4'd0 : position + 4'd1;
    end
  end

  // check headers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      bad_headers <= '0;
    end else if (!locked) begin
      header_valid <= 1'b0;
      bad_headers <= '0;
    end else if (header_cycle) begin
      header_valid <= good;
      bad_headers <= good ? 2'd0 : bad_headers + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_cycle) begin
      header_marker <= (nibble == HEADER_MARKER);
    end
  end

  // collect payload
  always_ff @(posedge clk) begin
    payload <= {payload[39:0], nibble};
  end

  // push entries
  always_comb begin
    push = 1'b0;
    push_kind = KIND_HIT;
    if (lock_now) begin
      push = 1'b1;
      push_kind = KIND_LOCK;
    end else if (header_cycle && !good) begin
      push = 1'b1;
      push_kind = unlock_now ? KIND_UNLOCK : KIND_ERROR;
    end else if (locked && round_end && header_valid) begin
      push = 1'b1;
      push_kind = header_marker ? KIND_MARKER : KIND_HIT;
    end
  end

  assign push_payload = {payload, nibble};

endmodule
