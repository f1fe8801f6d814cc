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
  localparam int HISTORY_CHECKS = 8;
  localparam int PRESENT_CHECKS = 6;
  localparam int UNLOCK_ERRORS = 4;

  logic       locked;
  logic [3:0] position;
  logic [HISTORY_CHECKS-1:0] history [FRAME_CYCLES];
  logic [FRAME_CYCLES-1:0]   present_flag;
  logic       header_valid;
  logic       header_marker;
  logic [1:0] bad_headers;
  logic [43:0] payload;

  logic        good;
  logic        round_end;
  logic [HISTORY_CHECKS-1:0] history_next;
  logic [2:0]  kept_good;
  logic        present_next;
  logic [FRAME_CYCLES-1:0] full;
  logic [FRAME_CYCLES-1:0] present;
  logic        candidate_valid;
  logic [3:0]  candidate_phase;
  logic        seen;
  logic        several;
  logic        single;
  logic        lock_now;
  logic [3:0]  lock_phase;
  logic        header_cycle;
  logic        unlock_now;
  logic        start_hunt;

  // classify the nibble
  assign good = (nibble == HEADER_HIT) || (nibble == HEADER_MARKER);
  assign round_end = (position == 4'(FRAME_CYCLES - 1));

  // record this check in the history of this position
  assign history_next = {history[0][HISTORY_CHECKS-2:0], good};

  // count the good checks that stay in the history
  always_comb begin
    kept_good = '0;
    for (int check = 0; check < HISTORY_CHECKS - 1; check++) begin
      kept_good = kept_good + 3'(history[0][check]);
    end
  end

  // Both outcomes of the check are judged from registers, so the nibble
  // only selects one of them on its way to the round-end decision.
  assign present_next = good ? (kept_good >= 3'(PRESENT_CHECKS - 1)) : (kept_good >= 3'(PRESENT_CHECKS));

  // The histories rotate one place a cycle, so slot k holds position + k and
  // only slot 0 is ever updated. At a round end slot 0 is position 12 and
  // slot k is position k - 1.
  always_comb begin
    for (int p = 0; p < FRAME_CYCLES - 1; p++) begin
      full[p] = &history[p + 1];
      present[p] = present_flag[p + 1];
    end
    full[FRAME_CYCLES - 1] = &history_next;
    present[FRAME_CYCLES - 1] = present_next;
  end

  // A full position is present too, so a single present position that is
  // full wins the round end.
  always_comb begin
    seen = 1'b0;
    several = 1'b0;
    lock_phase = '0;
    for (int p = 0; p < FRAME_CYCLES; p++) begin
      several = several | (seen & present[p]);
      seen = seen | present[p];
      if (full[p]) begin
        lock_phase = lock_phase | 4'((FRAME_CYCLES - p) % FRAME_CYCLES);
      end
    end
  end

  // A full history takes 8 rounds from the start of the hunt, so no round
  // count is needed to hold off the first decision.
  assign single = (|full) && !several;

  // confirm the winner at a second round end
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

  // rotate the histories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < FRAME_CYCLES; p++) begin
        history[p] <= '0;
      end
      present_flag <= '0;
    end else begin
      for (int p = 0; p < FRAME_CYCLES - 1; p++) begin
        history[p] <= start_hunt ? '0 : history[p + 1];
      end
      history[FRAME_CYCLES - 1] <= start_hunt ? '0 : history_next;
      present_flag <= start_hunt ? '0 : {present_next, present_flag[FRAME_CYCLES-1:1]};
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
