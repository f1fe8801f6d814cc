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

  // An idle cycle of the port is a fault once the oldest event waiting in
  // the output FIFO was accepted this many cycles earlier, which is the
  // latency from acceptance to the first frame word on an idle port.
  parameter int IDLE_BOUND = 7;

  bivalve_roc_tb bench ();

  //--------------------------------------------------------------------
  // output FIFO and port

  // Observed: the handshakes at the output FIFO's input and output, and
  // the port's out_frame register, all at the core clock.
  wire fifo_clk    = bench.dut.u_core.u_out_fifo.clk;
  wire fifo_rst_n  = bench.dut.u_core.u_out_fifo.rst_n;
  wire fifo_accept = bench.dut.u_core.u_out_fifo.in_valid && bench.dut.u_core.u_out_fifo.in_ready;
  wire fifo_pop    = bench.dut.u_core.u_out_fifo.out_valid && bench.dut.u_core.u_out_fifo.out_ready;
  wire port_frame  = bench.dut.u_core.u_out_port.out_frame;

  longint cycle = 0;
  longint accepted_at [$];
  bit     frame_before = 1'b0;
  int     events = 0;
  int     idle_waits = 0;
  int     idle_faults = 0;
  longint worst_age = -1;
  longint worst_at = 0;
  longint shortest_start = -1;

  always @(posedge fifo_clk) begin
    bit idle;
    cycle++;
    if (fifo_rst_n !== 1'b1) begin
      accepted_at.delete();
      frame_before = 1'b0;
    end else begin
      // an idle cycle neither starts nor ends a frame
      idle = !port_frame && !frame_before;
      if (idle && accepted_at.size() > 0) begin
        idle_waits++;
        if (cycle - accepted_at[0] > worst_age) begin
          worst_age = cycle - accepted_at[0];
          worst_at  = longint'($realtime);
        end
        if (cycle - accepted_at[0] >= IDLE_BOUND) begin
          idle_faults++;
          fail($sformatf("[R8] port idle while an event accepted by the output FIFO %0d cycles ago waits (bound %0d)",
                         cycle - accepted_at[0], IDLE_BOUND));
        end
      end
      if (fifo_pop) begin
        if (accepted_at.size() == 0) begin
          fail("probe: output FIFO read with no event accepted");
        end else begin
          if (!frame_before && (shortest_start < 0 || cycle - accepted_at[0] < shortest_start)) begin
            shortest_start = cycle - accepted_at[0];
          end
          void'(accepted_at.pop_front());
        end
      end
      if (fifo_accept) begin
        accepted_at.push_back(cycle);
        events++;
      end
      frame_before = port_frame;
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
    every_sram = u_link_0.judged();
    every_sram = u_link_1.judged() && every_sram;
    every_sram = u_link_2.judged() && every_sram;
    every_sram = u_link_3.judged() && every_sram;
    every_sram = u_link_4.judged() && every_sram;
    every_sram = u_link_5.judged() && every_sram;
    every_sram = u_table.judged() && every_sram;
    every_sram = u_out_fifo.judged() && every_sram;
    $display("chip_probe_tb: %0d events through the output FIFO, %0d idle cycles with one waiting, %0d past the bound of %0d",
             events, idle_waits, idle_faults, IDLE_BOUND);
    $display("chip_probe_tb: oldest waiting event at an idle cycle accepted %0d cycles earlier (at %0d ns), fastest start %0d cycles",
             worst_age, worst_at, shortest_start);
    // The workload writes and reads every SRAM, so there each must be judged.
    if (!every_sram && bench.test_name == "workload") begin
      $display("chip_probe_tb: an SRAM saw no write or no read in the workload, so its controls were not judged");
    end else begin
      every_sram = 1'b1;
    end
    if (errors == 0 && every_sram && events > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
  end

endmodule
