// Link receiver

module link_rx
  import roc_pkg::*;
(
  input  logic                   link_clk,
  input  logic [3:0]             link_data,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   chip_rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   run_arm,
  input  logic [8:0]             start_orbit,
  output logic                   rec_valid,
  output logic                   rec_marker,
  output logic [47:0]            rec_data,
  output logic                   locked,
  output logic                   lock_event,
  output logic [LINK_COUNTS-1:0] counts
);

  logic link_rst_n;
  logic link_raw_rst_n;
  logic clear;

  // reset the link domain
  assign link_raw_rst_n = test_mode ? chip_rst_n : (rst_n & enable);

  reset_sync u_link_reset (
    .clk       (link_clk),
    .arst_n    (link_raw_rst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n)
  );

  // capture the lanes
  logic [3:0] lanes;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      lanes <= '0;
    end else begin
      lanes <= link_data;
    end
  end

  // take relock requests from the core side
  logic relock_toggle;
  logic relock_synced;
  logic relock_seen;
  logic lanes_valid;

  sync_2ff u_relock_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .async_in (relock_toggle),
    .sync_out (relock_synced)
  );

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      relock_seen <= 1'b0;
      lanes_valid <= 1'b0;
    end else begin
      relock_seen <= relock_synced;
      lanes_valid <= 1'b1;
    end
  end

  // find frames
  logic        push;
  logic [2:0]  push_kind;
  logic [47:0] push_payload;

  // The first cycle after reset still sees the reset value of the lanes, so
  // the hunt starts one cycle later, with the first captured nibble at
  // position 0. Otherwise a header at position 0 would count one round less
  // than the payload and the hunt could lock on the payload.
  link_deframer u_deframer (
    .clk          (link_clk),
    .rst_n        (link_rst_n),
    .nibble       (lanes),
    .restart      (!lanes_valid || (relock_synced != relock_seen)),
    .push         (push),
    .push_kind    (push_kind),
    .push_payload (push_payload)
  );

  // cross to the core clock
  logic        entry_valid;
  logic [2:0]  entry_kind;
  logic [47:0] entry_payload;

  assign clear = !enable;

  link_fifo #(
    .WIDTH        (51),
    .ADDRESS_BITS (2)
  ) u_fifo (
    .write_clk   (link_clk),
    .write_rst_n (link_rst_n),
    .write_valid (push),
    .write_data  ({push_kind, push_payload}),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .scan_en     (scan_en),
    .read_clear  (clear),
    .read_pop    (1'b1),
    .read_valid  (entry_valid),
    .read_data   ({entry_kind, entry_payload})
  );

  // watch the link clock
  logic clock_lost_event;

  link_monitor u_monitor (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .lost_event (clock_lost_event)
  );

  // decode entries
  logic      take;
  logic      is_lock;
  logic      is_error;
  logic      is_unlock;
  logic      is_record;
  logic      is_marker;
  roc_time_t entry_time;

  assign take = entry_valid && !clear;
  assign is_lock = take && entry_kind[2];
  assign is_error = take && entry_kind[1];
  assign is_unlock = is_error && entry_kind[0];
  assign is_marker = entry_kind[0];
  assign entry_time = record_time(entry_payload);

  // filter and check order
  logic       open;
  logic       open_now;
  logic       predecessor_valid;
  logic       predecessor_now;
  roc_time_t  predecessor;
  logic       before_start;
  logic       start_drop;
  logic       order_drop;
  logic       deliver;

  assign is_record = take && !entry_kind[2] && !entry_kind[1] && locked;

  // An arm in the same cycle acts before this entry.
  assign open_now = open && !run_arm;
  assign predecessor_now = predecessor_valid && !run_arm;

  assign before_start = (9'(entry_time[23:15] - start_orbit) >= 9'd256);
  assign start_drop = is_record && !open_now && before_start;
  assign order_drop = is_record && !start_drop && predecessor_now && time_before(entry_time, predecessor);
  assign deliver = is_record && !start_drop && !order_drop;

  // A clock loss clears the state. No entry can arrive in that cycle or until
  // the clock returns, since the FIFO drains long before the loss is declared,
  // so the state alone tells that the link is locked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      if (clear || clock_lost_event || is_unlock) begin
        locked <= 1'b0;
      end else if (is_lock) begin
        locked <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b1;
    end else if (clear || (is_record && !before_start)) begin
      open <= 1'b1;
    end else if (run_arm) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predecessor_valid <= 1'b0;
    end else if (clear || is_lock) begin
      predecessor_valid <= 1'b0;
    end else if (deliver) begin
      predecessor_valid <= 1'b1;
    end else if (run_arm) begin
      predecessor_valid <= 1'b0;
    end
  end

  logic predecessor_clk;

  clock_gate u_predecessor_gate (
    .clk         (clk),
    .enable      (deliver),
    .test_enable (scan_en),
    .gated_clk   (predecessor_clk)
  );

  always_ff @(posedge predecessor_clk) begin
    predecessor <= entry_time;
  end

  // request a new hunt after a clock loss
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relock_toggle <= 1'b0;
    end else if (clear) begin
      relock_toggle <= 1'b0;
    end else if (clock_lost_event) begin
      relock_toggle <= !relock_toggle;
    end
  end

  // deliver records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      lock_event <= 1'b0;
    end else begin
      rec_valid <= deliver;
      lock_event <= is_lock;
    end
  end

  always_ff @(posedge clk) begin
    rec_marker <= is_marker;
    rec_data <= entry_payload;
  end

  // count events
  logic [LINK_COUNTS-1:0] count_pulses;

  always_comb begin
    count_pulses = '0;
    count_pulses[LINK_COUNT_RECORD] = deliver && !is_marker;
    count_pulses[LINK_COUNT_MARKER] = deliver && is_marker;
    count_pulses[LINK_COUNT_FRAME_ERROR] = is_error;
    count_pulses[LINK_COUNT_ORDER_ERROR] = order_drop;
    count_pulses[LINK_COUNT_START_DROP] = start_drop;
    count_pulses[LINK_COUNT_CLOCK_LOSS] = clock_lost_event;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
    end else begin
      counts <= count_pulses;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(take && clock_lost_event));
`endif

endmodule
