// Bunch window unit testbench

module bunch_window_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import roc_pkg::*;

  // edges from an accepted item to its out_valid, and from a taken table access to table_done
  localparam int ITEM_LATENCY  = 4;
  localparam int TABLE_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [7:0]             gate_enable = 8'hFF;
  logic                   in_valid = 1'b0;
  item_t                  in_item = '0;
  logic                   in_ready;
  logic                   out_valid;
  item_t                  out_item;
  logic [2:0]             out_class;
  logic                   out_ready = 1'b1;
  logic                   table_request = 1'b0;
  logic                   table_write = 1'b0;
  logic [9:0]             table_address = '0;
  logic [31:0]            table_write_data = '0;
  logic                   table_done;
  logic [31:0]            table_read_data;
  logic                   idle;
  logic [CHIP_COUNTS-1:0] counts;

  bunch_window dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .gate_enable      (gate_enable),
    .in_valid         (in_valid),
    .in_item          (in_item),
    .in_ready         (in_ready),
    .out_valid        (out_valid),
    .out_item         (out_item),
    .out_class        (out_class),
    .out_ready        (out_ready),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data),
    .idle             (idle),
    .counts           (counts)
  );

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // table model
  logic [31:0] table_model [1024];

  function automatic bit model_pass(item_t item, output logic [2:0] gate_class);
    logic [31:0] word;
    logic [4:0]  fine;
    word       = table_model[item.record[22:13]];
    fine       = item.record[12:8];
    gate_class = word[18:16];
    return item.marker || ((fine >= word[4:0]) && (fine <= word[12:8]) && gate_enable[word[18:16]]);
  endfunction

  // stimulus, expectations and what was seen
  typedef struct {
    item_t      item;
    logic [2:0] gate_class;
  } output_t;

  typedef struct {
    logic        write;
    logic [9:0]  address;
    logic [31:0] data;
  } access_t;

  item_t   send_queue [$];
  access_t access_queue [$];
  output_t expected [$];
  output_t seen [$];
  int      accept_cycle [$];
  int      out_cycle [$];
  int      valid_percent = 100;
  int      ready_percent = 100;
  int      access_percent = 0;
  bit      hold_requests = 1'b0;
  int      cycle = 0;
  int      stall_cycles = 0;
  int      expected_drops = 0;
  int      drops_seen = 0;
  int      accesses_taken = 0;
  int      access_latency_errors = 0;
  int      read_errors = 0;
  int      protocol_errors = 0;
  int      taken_cycle = 0;
  bit      access_busy = 1'b0;
  logic [31:0] read_expected = '0;
  logic        read_pending = 1'b0;
  logic        last_out_valid = 1'b0;
  logic        last_out_ready = 1'b0;
  item_t       last_out_item = '0;

  // drive items, table accesses and the output ready, and watch every port
  always @(posedge clk) begin
    logic [2:0] gate_class;
    cycle++;
    if (rst_n) begin
      // table access taken in the first cycle it is asked for
      if (table_request && !access_busy) begin
        access_busy  = 1'b1;
        taken_cycle  = cycle;
        read_pending = !table_write;
        if (table_write) begin
          table_model[table_address] = table_write_data;
        end else begin
          read_expected = table_model[table_address];
        end
        accesses_taken++;
        if (in_valid && in_ready) begin
          protocol_errors++;
        end
      end
      if (table_done) begin
        if (!access_busy || cycle - taken_cycle != TABLE_LATENCY) begin
          access_latency_errors++;
        end
        if (read_pending && table_read_data !== read_expected) begin
          read_errors++;
        end
        access_busy = 1'b0;
      end
      if (in_valid && !in_ready) begin
        stall_cycles++;
      end
      if (in_valid && in_ready) begin
        accept_cycle.push_back(cycle);
        if (model_pass(in_item, gate_class)) begin
          expected.push_back('{in_item, gate_class});
        end else begin
          expected_drops++;
        end
        void'(send_queue.pop_front());
      end
      if (out_valid && out_ready) begin
        seen.push_back('{out_item, out_class});
        out_cycle.push_back(cycle);
      end
      if (last_out_valid && !last_out_ready && (!out_valid || out_item != last_out_item)) begin
        protocol_errors++;
      end
      if (counts[COUNT_BUNCH_DROP]) begin
        drops_seen++;
      end
      last_out_valid <= out_valid;
      last_out_ready <= out_ready;
      last_out_item  <= out_item;

      // keep an offered item until it is taken
      if (!(in_valid && !in_ready)) begin
        if (send_queue.size() > 0 && $urandom_range(99) < valid_percent) begin
          in_valid <= 1'b1;
          in_item  <= send_queue[0];
        end else begin
          in_valid <= 1'b0;
        end
      end

      // one table access at a time, as a pulse or held until done
      if (table_request && (!hold_requests || table_done)) begin
        table_request <= 1'b0;
      end
      if (!access_busy && !table_request && access_queue.size() > 0 && $urandom_range(99) < access_percent) begin
        table_request    <= 1'b1;
        table_write      <= access_queue[0].write;
        table_address    <= access_queue[0].address;
        table_write_data <= access_queue[0].data;
        void'(access_queue.pop_front());
      end
      out_ready <= $urandom_range(99) < ready_percent;
    end
  end

  function automatic item_t make_hit(int bucket, int fine, int link);
    item_t item;
    item.marker = 1'b0;
    item.link   = 3'(link);
    item.record = {16'($urandom), 9'($urandom), 10'(bucket), 5'(fine), 8'($urandom)};
    return item;
  endfunction

  function automatic item_t make_marker(int link);
    item_t item;
    item.marker = 1'b1;
    item.link   = 3'(link);
    item.record = {16'h0, 24'($urandom), 8'h0};
    return item;
  endfunction

  function automatic access_t make_access(bit write, int address, logic [31:0] data);
    access_t access;
    access.write   = write;
    access.address = 10'(address);
    access.data    = data;
    return access;
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    if ($urandom_range(1) == 0) begin
      word[12:8] = 5'd31;
      word[4:0]  = 5'd0;
    end
    return word;
  endfunction

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_done();
    while (send_queue.size() > 0 || in_valid || access_queue.size() > 0 || table_request || access_busy) begin
      @(posedge clk);
    end
    settle(ITEM_LATENCY + 2);
  endtask

  function automatic void compare_phase(string name);
    int mismatches;
    mismatches = 0;
    check(seen.size() == expected.size(),
          $sformatf("%s: %0d items out, %0d expected", name, seen.size(), expected.size()));
    foreach (expected[index]) begin
      if (index < seen.size()) begin
        if (seen[index].item != expected[index].item
            || (!expected[index].item.marker && seen[index].gate_class != expected[index].gate_class)) begin
          if (mismatches < 4) begin
            $display("  %s item %0d: seen %h class %0d, expected %h class %0d", name, index,
                     seen[index].item, seen[index].gate_class, expected[index].item, expected[index].gate_class);
          end
          mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d items differ from the model", name, mismatches));
    check(drops_seen == expected_drops,
          $sformatf("%s: %0d drops counted, %0d expected", name, drops_seen, expected_drops));
    check(access_latency_errors == 0, $sformatf("%s: %0d table accesses not done in %0d cycles", name,
                                                access_latency_errors, TABLE_LATENCY));
    check(read_errors == 0, $sformatf("%s: %0d table reads wrong", name, read_errors));
    check(protocol_errors == 0, $sformatf("%s: %0d handshake errors", name, protocol_errors));
    check(idle, $sformatf("%s: idle once drained", name));
    $display("[%s] %0d items, %0d out, %0d dropped, %0d table accesses", name, accept_cycle.size(),
             seen.size(), drops_seen, accesses_taken);
    expected.delete();
    seen.delete();
    accept_cycle.delete();
    out_cycle.delete();
    expected_drops        = 0;
    drops_seen            = 0;
    accesses_taken        = 0;
    access_latency_errors = 0;
    read_errors           = 0;
    protocol_errors       = 0;
  endfunction

  initial begin
    #2000000;
    $display("FAIL watchdog");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Watch table_done from the first reset edge on
  // It must be exactly 0, so that a flop that reset leaves unknown shows up.
  // The first clock edge applies the reset, so the watch starts after it.
  int reset_done_errors = 0;

  initial begin
    @(posedge clk);
    repeat (5) begin
      @(posedge clk);
      if (table_done !== 1'b0) begin
        reset_done_errors++;
      end
    end
  end

  // Watch the table macro's pins while a reset falls inside a write
  wire        macro_enable  = dut.u_bunch_table.u_macro.A_MEN;
  wire        macro_write   = dut.u_bunch_table.u_macro.A_WEN;
  wire        macro_read    = dut.u_bunch_table.u_macro.A_REN;
  wire [9:0]  macro_address = dut.u_bunch_table.u_macro.A_ADDR;
  wire [31:0] macro_data    = dut.u_bunch_table.u_macro.A_DIN;
  bit         pins_watched  = 1'b0;
  realtime    pins_changed  = 0;

  always @(macro_enable or macro_write or macro_read or macro_address or macro_data) begin
    if (pins_watched && pins_changed == 0) begin
      pins_changed = $realtime;
    end
  end

  // write a word through the table port and wait for its done
  task automatic table_write_word(int address, logic [31:0] data);
    access_queue.push_back(make_access(1'b1, address, data));
    wait_done();
  endtask

  // Hold the reset for 400 ns, present a read of the word at the release so
  // that it is taken on the first edge after it, and check the word.
  task automatic reset_and_read(int address, logic [31:0] value, string name);
    int enabled_in_reset;
    enabled_in_reset = 0;
    repeat (39) begin
      @(posedge clk);
      if (macro_enable !== 1'b0) begin
        enabled_in_reset++;
      end
    end
    check(enabled_in_reset == 0, $sformatf("%s: A_MEN not 0 at %0d edges in reset", name, enabled_in_reset));

    // The bench's port model stops in reset, so forget the access it took.
    @(negedge clk);
    access_busy      = 1'b0;
    read_pending     = 1'b0;
    table_request    = 1'b1;
    table_write      = 1'b0;
    table_address    = 10'(address);
    table_write_data = '0;
    rst_n            = 1'b1;
    @(posedge clk);
    repeat (TABLE_LATENCY) begin
      @(posedge clk);
    end
    check(table_done === 1'b1 && table_read_data === value,
          $sformatf("%s: word %h reads %h (done %b) after the reset, expected %h", name, 10'(address), table_read_data,
                    table_done, value));
    settle(2);
  endtask

  // Drop rst_n at an offset after the edge that takes a ring write, before
  // the SRAM's edge. The macro's pins must hold until that edge, clear on it,
  // and the word must take the new value.
  task automatic reset_inside_write(int address, logic [31:0] data, realtime offset);
    string   name;
    realtime take_time;
    realtime write_time;
    name = $sformatf("reset %0.1f ns after the take", offset);
    @(negedge clk);
    table_request    = 1'b1;
    table_write      = 1'b1;
    table_address    = 10'(address);
    table_write_data = data;
    @(posedge clk);
    take_time = $realtime;
    #(offset);
    check(macro_enable === 1'b1 && macro_write === 1'b1 && macro_read === 1'b0 && macro_address === 10'(address)
          && macro_data === data, $sformatf("%s: bench: write not at the macro's pins before the reset", name));
    pins_changed = 0;
    pins_watched = 1'b1;
    rst_n = 1'b0;
    @(posedge clk);
    write_time = $realtime;
    check(macro_enable === 1'b1 && macro_write === 1'b1 && macro_read === 1'b0,
          $sformatf("%s: A_MEN, A_WEN, A_REN are %b%b%b at the write edge, expected 110", name, macro_enable,
                    macro_write, macro_read));
    #1;
    pins_watched = 1'b0;
    check(pins_changed == 0 || pins_changed >= write_time,
          $sformatf("%s: the macro's pins changed at %0.3f ns, between the take at %0.3f ns and the write edge at %0.3f ns",
                    name, pins_changed, take_time, write_time));
    check(macro_enable === 1'b0 && macro_write === 1'b0 && macro_read === 1'b1,
          $sformatf("%s: A_MEN, A_WEN, A_REN are %b%b%b after the write edge in reset, expected 001", name,
                    macro_enable, macro_write, macro_read));
    reset_and_read(address, data, name);
  endtask

  // Drop rst_n while a ring write is asked for and not yet taken. The write
  // is lost and the word keeps its old value.
  task automatic reset_before_write(int address, logic [31:0] data, logic [31:0] old_value);
    string name;
    name = "reset before the take";
    @(negedge clk);
    table_request    = 1'b1;
    table_write      = 1'b1;
    table_address    = 10'(address);
    table_write_data = data;
    #2;
    rst_n = 1'b0;
    @(negedge clk);
    table_request = 1'b0;
    reset_and_read(address, old_value, name);
  endtask

  initial begin
    bit consecutive;
    int idle_errors;

    $display("bunch_window unit test");
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    settle(3);
    check(idle && in_ready && !out_valid, "reset: idle, ready and empty");
    check(reset_done_errors == 0, "reset: no table access ends during reset or in the three cycles after it");

    // fill the table through the access port
    access_percent = 100;
    for (int address = 0; address < 1024; address++) begin
      access_queue.push_back(make_access(1'b1, address, random_word()));
    end
    wait_done();
    for (int address = 0; address < 1024; address += 37) begin
      access_queue.push_back(make_access(1'b0, address, '0));
    end
    hold_requests = 1'b1;
    for (int address = 5; address < 1024; address += 101) begin
      access_queue.push_back(make_access(1'b0, address, '0));
    end
    wait_done();
    hold_requests = 1'b0;
    compare_phase("table load and read back");

    // latency of one hit and of one dropped hit, and idle while inside
    table_model[10] = {13'h0, 3'd5, 3'h0, 5'd20, 3'h0, 5'd10};
    access_queue.push_back(make_access(1'b1, 10, table_model[10]));
    wait_done();
    ready_percent = 0;
    settle(2);
    idle_errors = 0;
    send_queue.push_back(make_hit(10, 15, 2));
    @(posedge clk);
    while (!(in_valid && in_ready)) begin
      @(posedge clk);
    end
    for (int step = 1; step <= ITEM_LATENCY; step++) begin
      @(posedge clk);
      if (idle || (out_valid != (step == ITEM_LATENCY))) begin
        idle_errors++;
      end
    end
    settle(5);
    check(out_valid && !idle && out_class == 3'd5, "latency: the hit waits at the output with its class");
    ready_percent = 100;
    settle(3);
    check(idle && !out_valid, "latency: idle after the hit left");
    send_queue.push_back(make_hit(10, 21, 2));
    @(posedge clk);
    while (!(in_valid && in_ready)) begin
      @(posedge clk);
    end
    for (int step = 1; step < ITEM_LATENCY; step++) begin
      @(posedge clk);
      if (idle || out_valid) begin
        idle_errors++;
      end
    end
    @(posedge clk);
    check(idle && !out_valid, "latency: a dropped hit leaves nothing");
    check(idle_errors == 0, $sformatf("latency: %0d errors of idle or out_valid", idle_errors));
    settle(2);
    compare_phase("latency");

    // full rate, and one stolen cycle for each table access
    valid_percent  = 100;
    ready_percent  = 100;
    access_percent = 0;
    for (int index = 0; index < 300; index++) begin
      send_queue.push_back($urandom_range(9) == 0 ? make_marker($urandom_range(5))
                                                  : make_hit($urandom_range(1023), $urandom_range(31), 1));
    end
    wait_done();
    consecutive = 1'b1;
    for (int index = 1; index < accept_cycle.size(); index++) begin
      if (accept_cycle[index] != accept_cycle[index - 1] + 1) begin
        consecutive = 1'b0;
      end
    end
    check(consecutive, "full rate: one item taken every cycle");
    compare_phase("full rate");

    access_percent = 100;
    for (int index = 0; index < 300; index++) begin
      send_queue.push_back(make_hit($urandom_range(1023), $urandom_range(31), 3));
    end
    for (int index = 0; index < 20; index++) begin
      access_queue.push_back(make_access($urandom_range(1), $urandom_range(1023), random_word()));
    end
    stall_cycles = 0;
    wait_done();
    check(stall_cycles == 20, $sformatf("table access: %0d cycles lost for 20 accesses", stall_cycles));
    compare_phase("table access steals one cycle");

    // random stalls, gaps and table accesses
    for (int round = 0; round < 16; round++) begin
      valid_percent  = (round % 4 == 0) ? 100 : 20 + $urandom_range(80);
      ready_percent  = (round % 4 == 1) ? 100 : 5 + $urandom_range(95);
      access_percent = (round % 3 == 0) ? 0 : 5 + $urandom_range(95);
      hold_requests  = round % 2;
      gate_enable    = (round % 5 == 0) ? 8'hFF : 8'($urandom);
      for (int index = 0; index < 400; index++) begin
        send_queue.push_back($urandom_range(9) == 0 ? make_marker($urandom_range(5))
                                                    : make_hit($urandom_range(63), $urandom_range(31),
                                                               $urandom_range(5)));
        if (access_percent > 0 && $urandom_range(19) == 0) begin
          access_queue.push_back(make_access($urandom_range(1), $urandom_range(63), random_word()));
        end
      end
      if (round % 4 == 2) begin
        while (send_queue.size() > 200) begin
          @(posedge clk);
        end
        ready_percent = 0;
        settle(50);
        ready_percent = 50;
      end
      wait_done();
      ready_percent = 100;
      settle(10);
      compare_phase($sformatf("random %0d", round));
    end

    // reset inside and before a table write, with no hits in flight
    $display("reset inside a table write");
    valid_percent  = 100;
    ready_percent  = 100;
    access_percent = 100;
    hold_requests  = 1'b0;
    table_write_word(10'h2A5, 32'h0F0F_1234);
    reset_inside_write(10'h2A5, 32'hA5C3_5A3C, 1.0);
    table_write_word(10'h0C3, 32'h1111_2222);
    reset_inside_write(10'h0C3, 32'h7E81_00FF, 5.0);
    table_write_word(10'h3FE, 32'hFFFF_0000);
    reset_inside_write(10'h3FE, 32'h0000_FFFF, 9.0);
    table_write_word(10'h155, 32'h1357_9BDF);
    reset_before_write(10'h155, 32'h2468_ACE0, 32'h1357_9BDF);
    access_queue.push_back(make_access(1'b0, 10'h2A5, '0));
    access_queue.push_back(make_access(1'b0, 10'h155, '0));
    wait_done();
    compare_phase("reset inside a table write");

    if (failed > 0) begin
      $error("bunch_window unit test failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
