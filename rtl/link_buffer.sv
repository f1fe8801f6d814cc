// Link record buffer

module link_buffer
  import roc_pkg::*;
#(
  parameter logic [2:0] LINK = 3'd0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   run_arm,
  input  logic [10:0]            busy_threshold,
  input  logic                   rec_valid,
  input  logic                   rec_marker,
  input  logic [47:0]            rec_data,
  input  logic                   locked,
  input  logic                   lock_event,
  input  logic                   high_valid,
  input  roc_time_t              high_time,
  input  logic [2:0]             high_link,
  output logic                   head_present,
  output logic                   head_valid,
  output item_t                  head_item,
  input  logic                   head_pop,
  output logic                   backlogged,
  output logic                   busy,
  output logic [LINK_COUNTS-1:0] counts
);

  localparam int          HEAD_DEPTH  = 6;
  localparam int          QUEUE_DEPTH = HEAD_DEPTH - 1;
  localparam logic [2:0]  QUEUE_LAST  = 3'(QUEUE_DEPTH - 1);
  localparam logic [2:0]  HEAD_LIMIT  = 3'(HEAD_DEPTH);

  // A level-1 take reaches the high mark two cycles later, and the root can
  // emit a marker from a bound shown before the claim up to one cycle after
  // it, so a join is confirmed three cycles after presence is claimed.
  localparam logic [1:0]  JOIN_WAIT   = 2'd3;

  // presence
  logic       present;
  logic       joining;
  logic [1:0] join_count;

  // bound, or the join mark after a failed confirmation
  logic       bound_valid;
  roc_time_t  bound_time;
  logic       mark_valid;
  logic [2:0] mark_link;

  // SRAM ring
  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [10:0] stored;
  logic        sram_enable;
  logic        sram_write;
  logic [9:0]  sram_address;
  logic [47:0] write_data;
  logic [63:0] read_data;
  logic [47:0] pin_data;
  logic        read_issued;
  logic        read_in_sram;
  logic        read_at_pins;
  logic        in_flight;

  // head register and the queue behind it
  logic        head_full;
  logic [47:0] head_record;
  logic [47:0] queue_entries [QUEUE_DEPTH];
  logic [2:0]  queue_first;
  logic [2:0]  queue_next;
  logic [2:0]  queue_count;
  logic [2:0]  reserved;

  // counter pulses
  logic late_count;
  logic overflow_count;

  // check arrivals
  roc_time_t arrival_time;
  roc_time_t join_time;
  logic      joined;
  logic      order_ok;
  logic      join_ok;
  logic      claim;
  logic      accept;
  logic      arrival_late;
  logic      confirm;
  logic      confirm_late;

  assign arrival_time = record_time(rec_data);
  assign joined       = present & !joining;
  assign order_ok     = !bound_valid | (mark_valid ? key_before(bound_time, mark_link, arrival_time, LINK)
                                                   : !time_before(arrival_time, bound_time));

  // A joining link is checked again on its pending item, whose time is the bound.
  assign join_time    = joining ? bound_time : arrival_time;
  assign join_ok      = !high_valid | key_before(high_time, high_link, join_time, LINK);

  // A hit claims presence even when it is not after the high mark, so that
  // a link whose front-end trails the others makes the tree wait for it.
  assign claim        = enable & rec_valid & !present & locked & (join_ok | !rec_marker);
  assign accept       = claim | (enable & rec_valid & joined & order_ok);
  assign arrival_late = enable & rec_valid & !accept;
  assign confirm      = enable & joining & (join_count == 2'd0);
  assign confirm_late = confirm & !join_ok;

  // Steer each hit from registered state alone, so that the read decision
  // does not wait for the arrival checks. A hit steered to the SRAM is
  // written at the write pointer even when it turns out late, and the
  // pointer then stays, so the slot is simply written again.
  logic hit_arrives;
  logic bypass_route;
  logic sram_route;
  logic bypass;
  logic store;
  logic overflow;
  logic read;

  assign read_issued  = sram_enable & !sram_write;
  assign in_flight    = read_issued | read_in_sram | read_at_pins;
  assign hit_arrives  = enable & rec_valid & !rec_marker;
  assign bypass_route = (stored == '0) & !in_flight & (reserved != HEAD_LIMIT);
  assign sram_route   = hit_arrives & !bypass_route & !stored[10];
  assign bypass       = accept & !rec_marker & bypass_route;
  assign store        = accept & sram_route;
  assign overflow     = accept & !rec_marker & !bypass_route & stored[10];
  assign read         = !sram_route & (stored != '0) & (reserved != HEAD_LIMIT);

  // leave once drained after unlock
  logic drained;
  logic leave;

  assign drained = (stored == '0) & !in_flight & !head_full;
  assign leave   = joined & !locked & drained & !rec_valid;

  // track presence and join
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present    <= 1'b0;
      joining    <= 1'b0;
      join_count <= '0;
    end else if (!enable) begin
      present    <= 1'b0;
      joining    <= 1'b0;
      join_count <= '0;
    end else if (claim) begin
      present    <= 1'b1;
      joining    <= 1'b1;
      join_count <= JOIN_WAIT;
    end else if (confirm) begin
      joining    <= 1'b0;
    end else if (joining) begin
      join_count <= join_count - 2'd1;
    end else if (leave) begin
      present    <= 1'b0;
    end
  end

  // renew the bound, or take the high mark as the join mark
  logic bound_clk;
  logic bound_load;

  assign bound_load = accept | confirm_late;

  clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_load),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  always_ff @(posedge bound_clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_time <= '0;
      mark_link  <= '0;
    end else if (confirm_late) begin
      bound_time <= high_time;
      mark_link  <= high_link;
    end else begin
      bound_time <= arrival_time;
      mark_link  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      mark_valid  <= 1'b0;
    end else if (!enable || run_arm || leave) begin
      bound_valid <= 1'b0;
      mark_valid  <= 1'b0;
    end else if (confirm_late) begin
      bound_valid <= 1'b1;
      mark_valid  <= 1'b1;
    end else if (accept) begin
      bound_valid <= 1'b1;
      mark_valid  <= 1'b0;
    end
  end

  // drive the SRAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      read_in_sram <= 1'b0;
      read_at_pins <= 1'b0;
    end else if (!enable) begin
      sram_enable  <= 1'b0;
      sram_write   <= 1'b0;
      read_in_sram <= 1'b0;
      read_at_pins <= 1'b0;
    end else begin
      sram_enable  <= sram_route | read;
      sram_write   <= sram_route;
      read_in_sram <= read_issued;
      read_at_pins <= read_in_sram;
    end
  end

  // gate the address, pointers and fill
  // A read is decided only in cycles that route no hit to the SRAM, so the
  // address takes one pointer or the other.
  logic sram_address_load;
  logic write_pointer_load;
  logic read_pointer_load;
  logic stored_load;
  logic sram_address_clk;
  logic write_pointer_clk;
  logic read_pointer_clk;
  logic stored_clk;

  assign sram_address_load  = enable & (sram_route | read);
  assign write_pointer_load = !enable | store;
  assign read_pointer_load  = !enable | read;
  assign stored_load        = !enable | store | read;

  clock_gate u_sram_address_gate (
    .clk         (clk),
    .enable      (sram_address_load),
    .test_enable (scan_en),
    .gated_clk   (sram_address_clk)
  );

  always_ff @(posedge sram_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address <= '0;
    end else if (sram_route) begin
      sram_address <= write_pointer;
    end else begin
      sram_address <= read_pointer;
    end
  end

  clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (write_pointer_load),
    .test_enable (scan_en),
    .gated_clk   (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (!enable) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  clock_gate u_read_pointer_gate (
    .clk         (clk),
    .enable      (read_pointer_load),
    .test_enable (scan_en),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (!enable) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (stored_load),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (!enable) begin
      stored <= '0;
    end else if (store) begin
      stored <= stored + 11'd1;
    end else begin
      stored <= stored - 11'd1;
    end
  end

  // register SRAM data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
      pin_data   <= '0;
    end else begin
      write_data <= rec_data;
      pin_data   <= read_data[47:0];
    end
  end

  sram_1024x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({16'h0000, write_data}),
    .read_data  (read_data)
  );

  // move records toward the head
  logic        incoming;
  logic [47:0] incoming_record;
  logic        head_free;
  logic [47:0] queue_record;

  assign incoming        = bypass | read_at_pins;
  assign incoming_record = bypass ? rec_data : pin_data;
  assign head_free       = !head_full | head_pop;

  always_comb begin
    queue_record = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_first == 3'(entry)) begin
        queue_record = queue_entries[entry];
      end
    end
  end

  logic queue_take;
  logic queue_put;

  assign queue_take = head_free & (queue_count != '0);
  assign queue_put  = incoming & !(head_free & (queue_count == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
    end else if (!enable || confirm_late) begin
      head_full <= 1'b0;
    end else if (head_free) begin
      head_full <= queue_take | incoming;
    end
  end

  // gate the head register
  logic head_record_load;
  logic head_record_clk;

  assign head_record_load = enable & !confirm_late & head_free & (queue_take | incoming);

  clock_gate u_head_record_gate (
    .clk         (clk),
    .enable      (head_record_load),
    .test_enable (scan_en),
    .gated_clk   (head_record_clk)
  );

  always_ff @(posedge head_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_record <= '0;
    end else if (queue_take) begin
      head_record <= queue_record;
    end else begin
      head_record <= incoming_record;
    end
  end

  // gate each queue entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = queue_put & (queue_next == 3'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_entries[entry] <= '0;
      end else begin
        queue_entries[entry] <= incoming_record;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_first <= '0;
      queue_next  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else if (!enable || confirm_late) begin
      queue_first <= '0;
      queue_next  <= '0;
      queue_count <= '0;
      reserved    <= '0;
    end else begin
      if (queue_put) begin
        queue_next <= (queue_next == QUEUE_LAST) ? 3'd0 : queue_next + 3'd1;
      end
      if (queue_take) begin
        queue_first <= (queue_first == QUEUE_LAST) ? 3'd0 : queue_first + 3'd1;
      end
      queue_count <= queue_count + 3'(queue_put) - 3'(queue_take);
      reserved    <= reserved + 3'(bypass | read) - 3'(head_pop);
    end
  end

  // show record or bound
  assign head_present = present;
  assign head_valid   = !joining & (head_full | (drained & bound_valid));

  // A join mark of a higher link is shown with the highest link number, a
  // key after every record of its time, since the link's own key of that
  // time would lie before the high mark.
  logic [2:0] bound_link;

  assign bound_link = (mark_valid && (mark_link > LINK)) ? 3'd7 : LINK;

  always_comb begin
    if (head_full) begin
      head_item.marker = 1'b0;
      head_item.link   = LINK;
      head_item.record = head_record;
    end else begin
      head_item.marker = 1'b1;
      head_item.link   = bound_link;
      head_item.record = {16'h0000, bound_time, 8'h00};
    end
  end

  // register flags and counter pulses
  assign backlogged = stored != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      late_count     <= 1'b0;
      overflow_count <= 1'b0;
    end else begin
      busy           <= enable & (stored > busy_threshold);
      late_count     <= arrival_late | confirm_late;
      overflow_count <= overflow;
    end
  end

  always_comb begin
    counts                           = '0;
    counts[LINK_COUNT_LATE_DROP]     = late_count;
    counts[LINK_COUNT_OVERFLOW_DROP] = overflow_count;
  end

  // Own order is checked against the bound, which covers a relock while the
  // link still drains, so the lock pulse is not needed here.
  logic unused_inputs;
  assign unused_inputs = lock_event ^ (^read_data[63:48]);

  // check invariants
  logic [3:0] flight_count;
  logic [3:0] held_count;

  assign flight_count = 4'(read_issued) + 4'(read_in_sram) + 4'(read_at_pins);
  assign held_count   = 4'(head_full) + 4'(queue_count);

`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 4'(reserved) == held_count + flight_count);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) held_count <= 4'(HEAD_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) head_full || queue_count == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !head_pop || (head_valid && head_full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !joining || (stored == '0 && !in_flight && queue_count == '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) stored <= 11'd1024);
`endif

endmodule
