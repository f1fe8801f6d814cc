// Link buffer unit testbench

`timescale 1ns/1ps

module link_buffer_tb;
  import roc_pkg::*;

  localparam logic [2:0] LINK = 3'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // stimulus
  logic                   enable = 1'b0;
  logic                   run_arm = 1'b0;
  logic [10:0]            busy_threshold = 11'd768;
  logic                   rec_valid = 1'b0;
  logic                   rec_marker = 1'b0;
  logic [47:0]            rec_data = '0;
  logic                   locked = 1'b0;
  logic                   high_valid = 1'b0;
  roc_time_t              high_time = '0;
  logic [2:0]             high_link = '0;
  logic                   pop_wanted = 1'b0;

  // responses
  logic                   head_present;
  logic                   head_valid;
  item_t                  head_item;
  logic                   head_pop;
  logic                   backlogged;
  logic                   busy;
  logic [LINK_COUNTS-1:0] counts;

  assign head_pop = pop_wanted & head_present & head_valid & !head_item.marker;

  link_buffer #(
    .LINK (LINK)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .enable         (enable),
    .run_arm        (run_arm),
    .busy_threshold (busy_threshold),
    .rec_valid      (rec_valid),
    .rec_marker     (rec_marker),
    .rec_data       (rec_data),
    .locked         (locked),
    .lock_event     (1'b0),
    .high_valid     (high_valid),
    .high_time      (high_time),
    .high_link      (high_link),
    .head_present   (head_present),
    .head_valid     (head_valid),
    .head_item      (head_item),
    .head_pop       (head_pop),
    .backlogged     (backlogged),
    .busy           (busy),
    .counts         (counts)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // model state
  logic        model_present = 1'b0;
  logic        model_joining = 1'b0;
  int          model_wait = 0;
  roc_time_t   model_pending = '0;
  logic        model_bound_valid = 1'b0;
  roc_time_t   model_bound = '0;
  logic        model_mark_valid = 1'b0;
  logic [2:0]  model_mark_link = '0;
  logic [47:0] model_queue [$];
  logic        model_late = 1'b0;
  int          late_total = 0;
  int          overflow_total = 0;
  int          popped_total = 0;
  int          idle_head_cycles = 0;
  int          bound_shown_cycles = 0;
  int          join_total = 0;
  int          confirm_late_total = 0;
  int          leave_total = 0;
  int          order_late_total = 0;
  int          mark_late_total = 0;
  int          mark_cycles = 0;
  int          mark_above_cycles = 0;

  function automatic logic passes_high(roc_time_t item_time);
    return !high_valid || key_before(high_time, high_link, item_time, LINK);
  endfunction

  // A join mark passes only a key after it, a plain bound also its own time.
  function automatic logic passes_bound(roc_time_t item_time);
    if (!model_bound_valid) begin
      return 1'b1;
    end
    if (model_mark_valid) begin
      return key_before(model_bound, model_mark_link, item_time, LINK);
    end
    return !time_before(item_time, model_bound);
  endfunction

  // A join mark of a higher link is shown with link number 7.
  function automatic logic [2:0] shown_link(logic marker);
    if (marker && model_mark_valid && model_mark_link > LINK) begin
      return 3'd7;
    end
    return LINK;
  endfunction

  // model update on each edge
  always @(posedge clk) begin
    logic was_present;
    logic joined;
    logic late;
    logic confirm_late;
    logic accept;
    logic leave;
    roc_time_t arrival;
    late = 1'b0;
    confirm_late = 1'b0;
    accept = 1'b0;
    arrival = record_time(rec_data);
    if (!rst_n || !enable) begin
      model_present     = 1'b0;
      model_joining     = 1'b0;
      model_wait        = 0;
      model_bound_valid = 1'b0;
      model_mark_valid  = 1'b0;
      model_queue.delete();
    end else begin
      was_present = model_present;
      joined = model_present && !model_joining;
      leave  = joined && !locked && model_queue.size() == 0 && !rec_valid;

      // pop
      if (head_pop) begin
        check(model_queue.size() != 0, "pop with model queue empty");
        if (model_queue.size() != 0) begin
          check(head_item.record == model_queue[0], $sformatf("popped record %h, expected %h", head_item.record, model_queue[0]));
          void'(model_queue.pop_front());
        end
        popped_total++;
      end

      // confirm a join, or stay present behind the high mark as join mark
      if (model_joining) begin
        if (model_wait == 0) begin
          model_joining = 1'b0;
          if (passes_high(model_pending)) begin
            join_total++;
          end else begin
            confirm_late_total++;
            confirm_late    = 1'b1;
            model_bound     = high_time;
            model_mark_link = high_link;
            model_queue.delete();
          end
        end else begin
          model_wait--;
        end
      end

      // arrival, where a hit claims whatever its key
      if (rec_valid) begin
        if (!was_present) begin
          if (locked && (passes_high(arrival) || !rec_marker)) begin
            accept        = 1'b1;
            model_present = 1'b1;
            model_joining = 1'b1;
            model_wait    = 3;
            model_pending = arrival;
          end else begin
            late = 1'b1;
          end
        end else if (!joined) begin
          late = 1'b1;
        end else if (!passes_bound(arrival)) begin
          if (model_mark_valid) begin
            mark_late_total++;
          end else begin
            order_late_total++;
          end
          late = 1'b1;
        end else begin
          accept = 1'b1;
        end
      end
      if (accept) begin
        model_bound = arrival;
        if (!rec_marker) begin
          model_queue.push_back(rec_data);
        end
      end

      // leave and bound
      if (leave) begin
        leave_total++;
        model_present = 1'b0;
      end
      if (run_arm || leave) begin
        model_bound_valid = 1'b0;
        model_mark_valid  = 1'b0;
      end else if (confirm_late) begin
        model_bound_valid = 1'b1;
        model_mark_valid  = 1'b1;
      end else if (accept) begin
        model_bound_valid = 1'b1;
        model_mark_valid  = 1'b0;
      end
    end
    if (late || confirm_late) begin
      late_total++;
    end
    model_late = late || confirm_late;
  end

  // compare after each edge
  always @(negedge clk) begin
    if (rst_n) begin
      check(head_present == model_present, $sformatf("present %b, model %b", head_present, model_present));
      check(counts[LINK_COUNT_LATE_DROP] == model_late, "late pulse");
      if (counts[LINK_COUNT_OVERFLOW_DROP]) begin
        overflow_total++;
      end
      if (model_joining) begin
        check(!head_valid, "head shown while joining");
      end
      if (model_present && model_mark_valid) begin
        mark_cycles++;
        if (model_mark_link > LINK) begin
          mark_above_cycles++;
        end
      end
      if (head_present && head_valid && head_item.marker) begin
        bound_shown_cycles++;
        check(model_queue.size() == 0, "bound shown while records held");
        check(model_bound_valid && record_time(head_item.record) == model_bound,
              $sformatf("bound %h, model %h valid %b", record_time(head_item.record), model_bound, model_bound_valid));
      end
      if (head_present && head_valid && !head_item.marker) begin
        check(model_queue.size() != 0 && head_item.record == model_queue[0], "head record");
      end
      if (model_present && !model_joining && model_queue.size() == 0 && model_bound_valid) begin
        check(head_valid && head_item.marker, "bound not shown when empty");
      end
      if (model_present && !model_joining && model_queue.size() != 0 && !head_valid && !rec_valid) begin
        idle_head_cycles++;
      end else begin
        idle_head_cycles = 0;
      end
      check(idle_head_cycles < 8, "head stays empty while records are held");
      check(head_item.link == shown_link(head_item.marker),
            $sformatf("link field %0d, expected %0d", head_item.link, shown_link(head_item.marker)));
      if (model_queue.size() > 6) begin
        check(backlogged, "not backlogged with more than six records");
      end
      if (model_queue.size() == 0) begin
        check(!backlogged, "backlogged while empty");
      end
    end
  end

  // stimulus helpers
  function automatic logic [47:0] hit(roc_time_t hit_time, logic [15:0] pixel);
    return {pixel, hit_time, 8'h5A};
  endfunction

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic send(input logic marker, input roc_time_t item_time, input logic [15:0] pixel);
    rec_valid  = 1'b1;
    rec_marker = marker;
    rec_data   = marker ? {16'h0000, item_time, 8'h00} : hit(item_time, pixel);
    next_cycle();
    rec_valid  = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic drain(input int limit);
    pop_wanted = 1'b1;
    for (int cycle = 0; cycle < limit && model_queue.size() != 0; cycle++) begin
      next_cycle();
    end
    pop_wanted = 1'b0;
    next_cycle();
  endtask

  task automatic set_high(input logic valid, input roc_time_t high, input logic [2:0] link);
    high_valid = valid;
    high_time  = high;
    high_link  = link;
  endtask

  // check the bound shown, time and link number
  task automatic check_shown(input roc_time_t bound_time, input logic [2:0] bound_link, input string what);
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == bound_time
          && head_item.link == bound_link,
          $sformatf("%s: shown %b %b %b %h link %0d, expected bound %h link %0d", what, head_present, head_valid,
                    head_item.marker, record_time(head_item.record), head_item.link, bound_time, bound_link));
  endtask

  task automatic restart();
    enable = 1'b0;
    idle(2);
    enable = 1'b1;
    locked = 1'b1;
    set_high(1'b0, '0, '0);
    next_cycle();
  endtask

  // directed: join timing
  task automatic test_join();
    int shown_at;
    $display("join timing");
    restart();
    send(1'b1, 24'd100, 16'h0);
    check(head_present, "present one cycle after the claim");
    shown_at = 0;
    for (int cycle = 1; cycle <= 6 && shown_at == 0; cycle++) begin
      if (head_valid) begin
        shown_at = cycle;
      end
      next_cycle();
    end
    check(shown_at == 5, $sformatf("bound shown %0d cycles after the claim, expected 5", shown_at));
    idle(2);
  endtask

  // directed: late arrivals and a failed confirm
  task automatic test_late();
    int late_before;
    $display("late join and failed confirm");
    restart();
    set_high(1'b1, 24'd500, 3'd0);
    late_before = late_total;
    send(1'b0, 24'd400, 16'h0101);
    send(1'b1, 24'd450, 16'h0);
    idle(3);
    check(late_total == late_before + 2, "hit and marker before the high mark dropped");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd500,
          "present after a late hit, showing the join mark as its bound");

    // a marker before the high mark leaves the link absent
    restart();
    set_high(1'b1, 24'd500, 3'd0);
    late_before = late_total;
    send(1'b1, 24'd450, 16'h0);
    idle(6);
    check(late_total == late_before + 1 && !head_present, "marker before the high mark dropped, link stays absent");

    // equal time, lower link than the high mark's: late
    restart();
    set_high(1'b1, 24'd500, 3'd3);
    late_before = late_total;
    send(1'b1, 24'd500, 16'h0);
    idle(2);
    check(!head_present, "equal time with lower link is late");
    send(1'b0, 24'd500, 16'h0102);
    idle(6);
    check(late_total == late_before + 2, "marker and hit at the high mark's time with a lower link dropped");
    check(head_present && head_valid && head_item.marker, "hit at the high mark's time claims and stays behind the join mark");
    check_shown(24'd500, 3'd7, "join mark of link 3 shown with link number 7");

    // the join mark's own link decides at its time
    set_high(1'b1, 24'd500, 3'd1);
    send(1'b0, 24'd500, 16'h0103);
    idle(2);
    check(late_total == late_before + 3, "equal time with a lower link than the join mark's is late");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd500,
          "join mark still shown");
    check_shown(24'd500, 3'd7, "join mark of link 3 still shown with link number 7");

    // equal time, higher link: joins
    restart();
    set_high(1'b1, 24'd500, 3'd1);
    late_before = late_total;
    send(1'b0, 24'd500, 16'h0103);
    idle(6);
    check(late_total == late_before, "equal time with higher link is not late");
    check(head_present && head_valid && !head_item.marker, "equal time with higher link joins");
    drain(20);

    // the high mark passes the pending item during the confirm wait
    restart();
    set_high(1'b1, 24'd500, 3'd0);
    late_before = late_total;
    send(1'b0, 24'd600, 16'h0104);
    set_high(1'b1, 24'd650, 3'd4);
    idle(6);
    check(late_total == late_before + 1, "confirm against the updated high mark drops");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd650,
          "present and showing the updated high mark after a failed confirm");
    check_shown(24'd650, 3'd7, "join mark of link 4 shown with link number 7");

    // behind the join mark only a later key is delivered
    late_before = late_total;
    send(1'b0, 24'd640, 16'h0110);
    send(1'b1, 24'd650, 16'h0);
    send(1'b0, 24'd650, 16'h0111);
    idle(2);
    check(late_total == late_before + 3, "items up to the join mark dropped");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd650,
          "join mark shown until an item is delivered");
    send(1'b0, 24'd651, 16'h0112);
    send(1'b0, 24'd651, 16'h0113);
    idle(2);
    check(late_total == late_before + 3, "items after the join mark delivered, then the time of the bound passes");
    drain(20);
    check(head_valid && head_item.marker && record_time(head_item.record) == 24'd651, "bound renewed after the join mark");
    check_shown(24'd651, LINK, "renewed bound shown with the link's own number");

    // a marker that claims fails the confirm too
    restart();
    set_high(1'b1, 24'd700, 3'd0);
    late_before = late_total;
    send(1'b1, 24'd720, 16'h0);
    set_high(1'b1, 24'd730, 3'd5);
    idle(6);
    check(late_total == late_before + 1, "marker overtaken during the confirm wait dropped");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd730,
          "present behind the join mark after a marker's failed confirm");
    check_shown(24'd730, 3'd7, "join mark of link 5 shown with link number 7");

    // a join mark with a lower link than its own passes its time
    restart();
    set_high(1'b1, 24'd750, 3'd1);
    late_before = late_total;
    send(1'b0, 24'd740, 16'h0120);
    idle(6);
    check_shown(24'd750, LINK, "join mark of link 1 shown with the link's own number");
    send(1'b0, 24'd750, 16'h0121);
    idle(2);
    check(late_total == late_before + 1, "hit at the time of a join mark from a lower link delivered");
    check(head_present && head_valid && head_item.record == hit(24'd750, 16'h0121), "record after the join mark shown");
    drain(20);

    // unlock behind a join mark leaves and clears the mark
    restart();
    set_high(1'b1, 24'd760, 3'd0);
    send(1'b0, 24'd755, 16'h0122);
    idle(6);
    check(head_present && head_valid && head_item.marker, "present behind the join mark");
    locked = 1'b0;
    idle(2);
    check(!head_present && !head_valid, "absent after unlock behind the join mark");
    locked = 1'b1;
    set_high(1'b0, '0, '0);
    send(1'b1, 24'd10, 16'h0);
    idle(6);
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd10,
          "join mark gone after leaving");

    // run arm clears the join mark
    restart();
    set_high(1'b1, 24'd800, 3'd0);
    send(1'b0, 24'd790, 16'h0123);
    idle(6);
    run_arm = 1'b1;
    next_cycle();
    run_arm = 1'b0;
    check(head_present && !head_valid, "run arm clears the join mark");
    late_before = late_total;
    send(1'b0, 24'd20, 16'h0124);
    idle(2);
    check(late_total == late_before && head_valid && !head_item.marker, "any time accepted after the arm");
    drain(20);

    // an arrival while a join is confirmed is dropped
    restart();
    set_high(1'b1, 24'd700, 3'd0);
    late_before = late_total;
    send(1'b0, 24'd800, 16'h0105);
    send(1'b0, 24'd810, 16'h0106);
    idle(6);
    check(late_total == late_before + 1, "arrival during the confirm wait dropped");
    check(head_present && head_valid && head_item.record == hit(24'd800, 16'h0105), "pending item joined");
    drain(20);

    // own order after a relock while present
    late_before = late_total;
    send(1'b0, 24'd790, 16'h0107);
    idle(2);
    check(late_total == late_before + 1, "item before the bound of a present link dropped");
    idle(2);
  endtask

  // directed: R15, bound only when nothing is held or in flight
  task automatic test_bound();
    $display("R15 bound and markers");
    restart();
    send(1'b1, 24'd100, 16'h0);
    idle(6);
    check(head_valid && head_item.marker && record_time(head_item.record) == 24'd100, "marker 100 held as bound");
    // records arrive back to back so that most go through the SRAM
    for (int index = 0; index < 20; index++) begin
      send(1'b0, 24'd110 + 24'(index), 16'(index));
    end
    send(1'b1, 24'd140, 16'h0);
    send(1'b0, 24'd150, 16'h0150);
    check(backlogged, "records stored in the SRAM");
    drain(200);
    check(head_valid && head_item.marker && record_time(head_item.record) == 24'd150,
          "bound renewed by the last record, not the held marker");
    check(bound_shown_cycles > 0, "bound seen");
    idle(2);
  endtask

  // directed: fill, busy and overflow
  task automatic test_overflow();
    int overflow_before;
    $display("fill, busy and overflow");
    restart();
    send(1'b1, 24'd1999, 16'h0);
    idle(6);
    busy_threshold  = 11'd100;
    overflow_before = overflow_total;
    for (int index = 0; index < 1040; index++) begin
      send(1'b0, 24'd2000 + 24'(index), 16'(index));
      if (index == 105) begin
        next_cycle();
        check(!busy, "busy at the threshold");
      end
      if (index == 106) begin
        next_cycle();
        check(busy, "not busy above the threshold");
      end
    end
    idle(2);
    check(overflow_total - overflow_before == 10, $sformatf("overflow drops %0d, expected 10", overflow_total - overflow_before));
    // the model queue holds the dropped hits too, so remove them
    repeat (10) void'(model_queue.pop_back());
    check(backlogged && busy, "full buffer flags");
    drain(1200);
    check(!backlogged && !busy, "flags after draining");
    busy_threshold = 11'd768;
  endtask

  // directed: unlock drains, then absent
  task automatic test_leave();
    int late_before;
    $display("S4 unlock with records stored");
    restart();
    send(1'b1, 24'd2999, 16'h0);
    idle(6);
    for (int index = 0; index < 40; index++) begin
      send(1'b0, 24'd3000 + 24'(index), 16'(index));
    end
    locked = 1'b0;
    idle(3);
    check(head_present, "stays present while records are held");
    drain(100);
    idle(1);
    check(!head_present, "absent once drained");
    locked = 1'b1;
    set_high(1'b1, 24'd3039, LINK);
    late_before = late_total;
    send(1'b1, 24'd3039, 16'h0);
    idle(2);
    check(!head_present, "returning marker equal to the high mark is late");
    send(1'b0, 24'd3039, 16'h0200);
    idle(6);
    check(late_total == late_before + 2, "returning hit equal to the high mark is late");
    check(head_present && head_valid && head_item.marker && record_time(head_item.record) == 24'd3039,
          "returning hit equal to the high mark leaves the link present behind it");
    check_shown(24'd3039, LINK, "join mark of the link's own number shown with it");
    send(1'b0, 24'd3040, 16'h0201);
    idle(6);
    check(head_present && head_valid && !head_item.marker, "returning item after the high mark joins");
    drain(20);
  endtask

  // directed: disable and arm
  task automatic test_disable();
    $display("disable and run arm");
    restart();
    send(1'b1, 24'd3999, 16'h0);
    idle(6);
    for (int index = 0; index < 30; index++) begin
      send(1'b0, 24'd4000 + 24'(index), 16'(index));
    end
    enable = 1'b0;
    next_cycle();
    check(!head_present && !head_valid && !backlogged, "disable empties at once");
    enable = 1'b1;
    next_cycle();
    send(1'b1, 24'd5000, 16'h0);
    idle(6);
    check(head_valid && head_item.marker, "bound after re-enable");
    run_arm = 1'b1;
    next_cycle();
    run_arm = 1'b0;
    check(head_present && !head_valid, "run arm clears the bound");
    send(1'b0, 24'd10, 16'h0300);
    idle(2);
    check(head_valid && !head_item.marker, "any time accepted after the arm");
    drain(10);
  endtask

  // random traffic with lock loss and a moving high mark
  task automatic test_random(input int cycles);
    roc_time_t stream_time;
    int        gap;
    int        pop_percent;
    int        backlog_cycles;
    $display("random traffic, %0d cycles", cycles);
    pop_percent    = 75;
    backlog_cycles = 0;
    restart();
    stream_time = 24'($urandom);
    gap = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 2000 == 0) begin
        case ($urandom_range(0, 3))
          0: pop_percent = 0;
          1: pop_percent = 10;
          2: pop_percent = 75;
          default: pop_percent = 100;
        endcase
      end
      pop_wanted = ($urandom_range(0, 99) < pop_percent);
      if (backlogged) begin
        backlog_cycles++;
      end
      rec_valid  = 1'b0;
      run_arm    = ($urandom_range(0, 2999) == 0);
      if (gap == 0 && locked) begin
        gap        = $urandom_range(0, 5) == 0 ? 0 : $urandom_range(1, 15);
        stream_time = stream_time + 24'($urandom_range(0, 40));
        if ($urandom_range(0, 99) == 0) begin
          stream_time = stream_time - 24'($urandom_range(0, 400));
        end
        rec_valid  = model_queue.size() < 900;
        rec_marker = ($urandom_range(0, 3) == 0);
        rec_data   = rec_marker ? {16'h0000, stream_time, 8'h00} : hit(stream_time, 16'($urandom));
      end else if (gap != 0) begin
        gap--;
      end
      if ($urandom_range(0, 199) == 0) begin
        locked = !locked;
      end
      if ($urandom_range(0, 49) == 0) begin
        case ($urandom_range(0, 2))
          0: set_high(1'b0, '0, '0);
          1: set_high(1'b1, stream_time - 24'($urandom_range(0, 300)), 3'($urandom_range(0, 5)));
          default: set_high(1'b1, stream_time + 24'($urandom_range(0, 100)), 3'($urandom_range(0, 5)));
        endcase
      end
      if ($urandom_range(0, 4999) == 0) begin
        enable = 1'b0;
      end else begin
        enable = 1'b1;
      end
      next_cycle();
    end
    rec_valid = 1'b0;
    run_arm   = 1'b0;
    locked    = 1'b1;
    drain(2000);
    check(model_queue.size() == 0, "random traffic drained");
    $display("cycles with records in the SRAM: %0d", backlog_cycles);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    idle(3);
    rst_n = 1'b1;
    idle(2);
    test_join();
    test_late();
    test_bound();
    test_overflow();
    test_leave();
    test_disable();
    test_random(60000);
    $display("popped %0d, late %0d, overflow %0d", popped_total, late_total, overflow_total);
    $display("joins %0d, failed confirms %0d, leaves %0d, own-order drops %0d, join mark drops %0d",
             join_total, confirm_late_total, leave_total, order_late_total, mark_late_total);
    $display("cycles present behind a join mark %0d, of a higher link %0d", mark_cycles, mark_above_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
