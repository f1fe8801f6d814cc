// Link clock monitor

module link_monitor (
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  output logic lost_event
);

  localparam int LOST_CYCLES = 32;

  logic       divider;
  logic       toggle;
  logic       toggle_synced;
  logic       toggle_seen;
  logic [5:0] quiet_cycles;
  logic       changed;
  logic       lost;

  // toggle every second link cycle
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      divider <= 1'b0;
      toggle <= 1'b0;
    end else begin
      divider <= !divider;
      toggle <= toggle ^ divider;
    end
  end

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (toggle),
    .sync_out (toggle_synced)
  );

  // count core cycles without a change
  assign changed = (toggle_synced != toggle_seen);
  assign lost = (quiet_cycles == 6'(LOST_CYCLES));
  assign lost_event = !clear && !changed && (quiet_cycles == 6'(LOST_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (clear || changed) begin
      quiet_cycles <= '0;
    end else if (!lost) begin
      quiet_cycles <= quiet_cycles + 6'd1;
    end
  end

endmodule
