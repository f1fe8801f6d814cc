// Chip testbench with probes inside the chip

`timescale 1ns/1ps

// SRAM controls at one macro's pins
module sram_control_probe #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);
  import roc_tb_pkg::*;

  int writes = 0;
  int reads = 0;

  // While A_MEN is high, exactly one of A_WEN and A_REN is high.
  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (write === 1'b1 && read === 1'b0) begin
        writes++;
      end else if (write === 1'b0 && read === 1'b1) begin
        reads++;
      end else begin
        fail($sformatf("%s SRAM: A_MEN high with A_WEN %b and A_REN %b", NAME, write, read));
      end
    end
  end

  function automatic bit judged();
    $display("chip_probe_tb: %s SRAM: %0d write and %0d read cycles with their controls checked", NAME, writes, reads);
    return writes > 0 && reads > 0;
  endfunction
endmodule

module chip_probe_tb;
  import roc_tb_pkg::*;

  // Core cycles from the output FIFO's acceptance of an event to the first
  // cycle of its frames on an idle port.
  parameter int FIFO_LATENCY = 7;
  parameter int FRAME_CYCLES = 2;

  bivalve_roc_tb bench ();

  //--------------------------------------------------------------------
  // output FIFO and port

  // Every signal is sampled just before a rising edge of the core clock, so
  // a value seen at the edge that ends cycle n is the value in cycle n.
  wire        core_clk    = bench.dut.u_core.u_out_fifo.clk;
  wire        core_rst_n  = bench.dut.u_core.u_out_fifo.rst_n;
  wire        fifo_accept = bench.dut.u_core.u_out_fifo.in_valid && bench.dut.u_core.u_out_fifo.in_ready;
  wire        fifo_pop    = bench.dut.u_core.u_out_fifo.out_valid && bench.dut.u_core.u_out_fifo.out_ready;
  wire [63:0] fifo_head   = bench.dut.u_core.u_out_fifo.out_event;
  wire        port_frame  = bench.dut.u_core.u_out_port.out_frame;
  wire [23:0] port_data   = bench.dut.u_core.u_out_port.out_data;
  wire        port_arm    = bench.dut.u_core.u_out_port.run_arm;
  wire        port_orbit  = bench.dut.u_core.u_out_port.send_orbit;
  wire        window_arm  = bench.dut.u_core.u_coinc_window.run_arm;

  longint cycle = 0;
  longint accepted_at [$];
  bit     previous_valid = 1'b0;
  longint previous_start = 0;
  bit     head_started = 1'b0;
  longint head_frame = 0;
  bit     head_repeated = 1'b0;
  bit     previous_repeated = 1'b0;
  bit     arm_pending = 1'b0;
  longint last_pop = -1;

  // tallies
  int events = 0;
  int starts_checked = 0;
  int paced_by_fifo = 0;
  int paced_by_port = 0;
  int paced_by_both = 0;
  int orbit_first = 0;
  int repeated_orbits = 0;
  int moved_by_repeat = 0;
  int cut_by_reset = 0;
  int start_faults = 0;
  longint fastest_start = -1;

  function automatic void start_fault(string reason);
    start_faults++;
    fail($sformatf("[R8] frame start, cycle %0d: %s", cycle, reason));
  endfunction

  // first frame cycle that the rule gives the head event
  function automatic longint rule_start();
    longint start;
    start = accepted_at[0] + FIFO_LATENCY;
    if (previous_valid && previous_start + FRAME_CYCLES > start) begin
      start = previous_start + FRAME_CYCLES;
    end
    return start;
  endfunction

  //--------------------------------------------------------------------
  // run arm inside an orbit word

  // In the window test the probe pulses the port's run_arm input alone,
  // once in the second and once in the first cycle of an orbit word that
  // has another event close behind it, because the bench's own arms never
  // fall there. The rest of the chip sees no arm, so the bench's prediction
  // gets the repeated orbit word and its two counter steps here.
  int arms_pulsed = 0;
  bit pulsing = 1'b0;

  function automatic bit pulse_wanted();
    return bench.test_name == "window" && !log_frames && !pulsing && arms_pulsed < 2
           && accepted_at.size() >= 2 && accepted_at[1] < cycle;
  endfunction

  task automatic pulse_port_arm(logic [8:0] orbit, int frame_cycle);
    expected_word_t repeat_word;
    int             found;
    pulsing = 1'b1;
    found = -1;
    foreach (expected_words[index]) begin
      if (found < 0 && !expected_words[index].optional && expected_words[index].word == orbit_word(orbit)) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("probe: orbit word %03h on the port has no prediction to repeat", orbit));
    end else begin
      repeat_word.word     = orbit_word(orbit);
      repeat_word.optional = 1'b0;
      expected_words.insert(found + 1, repeat_word);
      bench.model.release_trigger.insert(found + 1, bench.model.release_trigger[found]);
      bench.model.chip[CC_OUT_ORBIT_WORDS]++;
      bench.model.chip[CC_OUT_FRAMES]++;
    end
    $display("[%0t ns] chip_probe_tb: run_arm pulsed at the port in cycle %0d of the orbit word for orbit %0d",
             $realtime, frame_cycle + 1, orbit);
    fork
      begin
        repeat (frame_cycle) @(posedge core_clk);
        #1 force bench.dut.u_core.u_out_port.run_arm = 1'b1;
        @(posedge core_clk);
        if (window_arm !== 1'b0) begin
          fail("probe: the run_arm pulse at the port reached the window");
        end
        #1 release bench.dut.u_core.u_out_port.run_arm;
        pulsing = 1'b0;
      end
    join_none
  endtask

  //--------------------------------------------------------------------
  // frame start of every event

  always @(posedge core_clk) begin
    longint expected;
    bit     orbit_frame;
    cycle++;
    if (core_rst_n !== 1'b1) begin
      cut_by_reset += accepted_at.size();
      accepted_at.delete();
      previous_valid    = 1'b0;
      head_started      = 1'b0;
      head_repeated     = 1'b0;
      previous_repeated = 1'b0;
      arm_pending       = 1'b0;
    end else begin
      orbit_frame = port_frame && port_data[23:21] == 3'd7;

      // check the head event's first frame against the rule
      if (accepted_at.size() > 0 && !head_started) begin
        expected = rule_start();
        if (port_frame && cycle != expected) begin
          start_fault($sformatf("event accepted in cycle %0d starts in cycle %0d, rule gives %0d (P %0s)",
                                accepted_at[0], cycle, expected,
                                previous_valid ? $sformatf("%0d", previous_start) : "none"));
        end else if (!port_frame && cycle == expected) begin
          start_fault($sformatf("event accepted in cycle %0d has no frame in cycle %0d that the rule gives",
                                accepted_at[0], expected));
        end
      end else if (head_started && cycle == head_frame + FRAME_CYCLES && !port_frame) begin
        start_fault("no frame right after an event's orbit word");
      end else if (port_frame && accepted_at.size() == 0) begin
        start_fault("frame with no event accepted");
      end

      // follow the head event through its frames
      if (port_frame && accepted_at.size() > 0) begin
        if (arm_pending && !orbit_frame) begin
          start_fault("event frame is the first frame after a run arm");
        end
        if (head_started && orbit_frame && !arm_pending) begin
          start_fault("orbit word sent again without a run arm");
        end
        if (!head_started) begin
          starts_checked++;
          if (fastest_start < 0 || cycle - accepted_at[0] < fastest_start) begin
            fastest_start = cycle - accepted_at[0];
          end
          if (!previous_valid || accepted_at[0] + FIFO_LATENCY > previous_start + FRAME_CYCLES) begin
            paced_by_fifo++;
          end else if (accepted_at[0] + FIFO_LATENCY < previous_start + FRAME_CYCLES) begin
            paced_by_port++;
            if (previous_repeated) begin
              moved_by_repeat++;
            end
          end else begin
            paced_by_both++;
          end
          if (orbit_frame) begin
            orbit_first++;
          end
        end else if (orbit_frame) begin
          repeated_orbits++;
          head_repeated = 1'b1;
        end
        arm_pending  = 1'b0;
        head_started = 1'b1;
        head_frame   = cycle;
        if (!orbit_frame) begin
          if (last_pop != cycle - 1) begin
            start_fault("event frame not taken from the output FIFO in the cycle before");
          end
          previous_valid    = 1'b1;
          previous_start    = cycle;
          previous_repeated = head_repeated;
          head_started      = 1'b0;
          head_repeated     = 1'b0;
          void'(accepted_at.pop_front());
        end
      end

      if (port_arm === 1'b1) begin
        arm_pending = 1'b1;
      end
      if (fifo_pop) begin
        last_pop = cycle;
        if (accepted_at.size() == 0) begin
          fail("probe: output FIFO read with no event accepted");
        end
      end
      if (fifo_accept) begin
        accepted_at.push_back(cycle);
        events++;
      end

      // pulse the port's run_arm in the orbit word that starts next cycle
      if (port_orbit === 1'b1 && pulse_wanted()) begin
        pulse_port_arm(fifo_head[56:48], arms_pulsed == 0 ? 1 : 0);
        arms_pulsed++;
      end
    end
  end

  //--------------------------------------------------------------------
  // SRAM controls at every macro

  sram_control_probe #(.NAME("link buffer 0")) u_link_0 (
    .clk    (bench.dut.u_core.g_link[0].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[0].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[0].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[0].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("link buffer 1")) u_link_1 (
    .clk    (bench.dut.u_core.g_link[1].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[1].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[1].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[1].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("link buffer 2")) u_link_2 (
    .clk    (bench.dut.u_core.g_link[2].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[2].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[2].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[2].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("link buffer 3")) u_link_3 (
    .clk    (bench.dut.u_core.g_link[3].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[3].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[3].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[3].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("link buffer 4")) u_link_4 (
    .clk    (bench.dut.u_core.g_link[4].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[4].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[4].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[4].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("link buffer 5")) u_link_5 (
    .clk    (bench.dut.u_core.g_link[5].u_link_buffer.u_sram.u_macro.A_CLK),
    .enable (bench.dut.u_core.g_link[5].u_link_buffer.u_sram.u_macro.A_MEN),
    .write  (bench.dut.u_core.g_link[5].u_link_buffer.u_sram.u_macro.A_WEN),
    .read   (bench.dut.u_core.g_link[5].u_link_buffer.u_sram.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("bunch table")) u_table (
    .clk    (bench.dut.u_core.u_bunch_window.u_bunch_table.u_macro.A_CLK),
    .enable (bench.dut.u_core.u_bunch_window.u_bunch_table.u_macro.A_MEN),
    .write  (bench.dut.u_core.u_bunch_window.u_bunch_table.u_macro.A_WEN),
    .read   (bench.dut.u_core.u_bunch_window.u_bunch_table.u_macro.A_REN)
  );

  sram_control_probe #(.NAME("output FIFO")) u_out_fifo (
    .clk    (bench.dut.u_core.u_out_fifo.u_out_fifo.u_macro.A_CLK),
    .enable (bench.dut.u_core.u_out_fifo.u_out_fifo.u_macro.A_MEN),
    .write  (bench.dut.u_core.u_out_fifo.u_out_fifo.u_macro.A_WEN),
    .read   (bench.dut.u_core.u_out_fifo.u_out_fifo.u_macro.A_REN)
  );

  //--------------------------------------------------------------------
  // summary

  final begin
    bit every_sram;
    bit every_case;
    every_sram = u_link_0.judged();
    every_sram = u_link_1.judged() && every_sram;
    every_sram = u_link_2.judged() && every_sram;
    every_sram = u_link_3.judged() && every_sram;
    every_sram = u_link_4.judged() && every_sram;
    every_sram = u_link_5.judged() && every_sram;
    every_sram = u_table.judged() && every_sram;
    every_sram = u_out_fifo.judged() && every_sram;
    $display("chip_probe_tb: %0d events through the output FIFO, %0d frame starts checked against S = max(W + %0d, P + %0d), %0d wrong",
             events, starts_checked, FIFO_LATENCY, FRAME_CYCLES, start_faults);
    $display("chip_probe_tb: %0d started at W + %0d, %0d at P + %0d, %0d where both agree, %0d with an orbit word first, %0d cut by reset, %0d left",
             paced_by_fifo, FIFO_LATENCY, paced_by_port, FRAME_CYCLES, paced_by_both, orbit_first, cut_by_reset,
             accepted_at.size());
    $display("chip_probe_tb: %0d cycles from the FIFO handshake in cycle W to the first cycle of out_frame high, at the fastest",
             fastest_start);
    $display("chip_probe_tb: %0d run_arm pulses at the port in an orbit word, %0d orbit words sent again, %0d next events moved by them",
             arms_pulsed, repeated_orbits, moved_by_repeat);
    // The workload writes and reads every SRAM, so there each must be judged.
    if (!every_sram && bench.test_name == "workload") begin
      $display("chip_probe_tb: an SRAM saw no write or no read in the workload, so its controls were not judged");
    end else begin
      every_sram = 1'b1;
    end
    // take every branch of the rule
    every_case = 1'b1;
    if (paced_by_fifo == 0 || paced_by_port == 0 || accepted_at.size() > 0) begin
      $display("chip_probe_tb: a branch of the frame start rule was not taken, or an event never started");
      every_case = 1'b0;
    end
    if (bench.test_name == "window" && (arms_pulsed != 2 || repeated_orbits != 2 || moved_by_repeat == 0)) begin
      $display("chip_probe_tb: the run_arm pulses in orbit words did not take place or moved no event");
      every_case = 1'b0;
    end
    if (errors == 0 && every_sram && every_case && events > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
  end

endmodule
