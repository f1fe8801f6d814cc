// Two-way merge node

module merge_node
  import roc_pkg::*;
#(
  parameter bit ROOT = 1'b0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       hold,
  input  logic       clear,
  input  logic       a_present,
  input  logic       a_valid,
  input  item_t      a_item,
  output logic       a_pop,
  input  logic       b_present,
  input  logic       b_valid,
  input  item_t      b_item,
  output logic       b_pop,
  output logic       out_present,
  output logic       out_valid,
  output item_t      out_item,
  input  logic       out_pop,
  output logic       occupied,
  output logic       marker_valid,
  output roc_time_t  marker_time,
  output logic [2:0] marker_link,
  output logic       marker_load
);

  // output register and skid buffer
  logic  out_full;
  item_t out_register;
  logic  skid_full;
  item_t skid_register;

  // compare heads
  roc_time_t a_time;
  roc_time_t b_time;
  logic      decided;
  logic      a_first;
  item_t     selected;

  assign a_time   = record_time(a_item.record);
  assign b_time   = record_time(b_item.record);
  assign decided  = (a_present | b_present) & (!a_present | a_valid) & (!b_present | b_valid);
  assign a_first  = a_present & (!b_present | key_before(a_time, a_item.link, b_time, b_item.link));
  assign selected = a_first ? a_item : b_item;

  // take the earlier record
  logic take;

  assign take  = decided & !selected.marker & !skid_full & !hold;
  assign a_pop = take & a_first;
  assign b_pop = take & !a_first;

  // Bounds shown by an inner node are refreshed every cycle and never popped.
  // The root turns an advancing bound into a marker of the stream instead.
  logic holds_item;
  logic out_free;
  logic show_bound;

  assign holds_item = out_full & (ROOT | !out_register.marker);
  assign out_free   = !holds_item | out_pop;

  if (ROOT) begin : g_root
    logic      last_valid;
    roc_time_t last_time;
    logic [2:0] last_link;
    logic      a_advanced;
    logic      b_advanced;
    logic      advanced;

    // compare both heads with the last marker in parallel
    assign a_advanced = !last_valid | key_before(last_time, last_link, a_time, a_item.link);
    assign b_advanced = !last_valid | key_before(last_time, last_link, b_time, b_item.link);
    assign advanced   = a_first ? a_advanced : b_advanced;
    assign show_bound = decided & selected.marker & advanced & !hold & !skid_full;

    // A record after the last marker retires it, so that it cannot age past
    // half the time range while records alone leave the root. Any later
    // bound lies after that record, so the markers emitted stay the same.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_valid <= 1'b0;
      end else if (clear) begin
        last_valid <= 1'b0;
      end else if (show_bound && out_free) begin
        last_valid <= 1'b1;
      end else if (take && advanced) begin
        last_valid <= 1'b0;
      end
    end

    // gate the last marker key
    logic last_clk;
    logic last_load;

    assign last_load = show_bound & out_free & !clear;

    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (last_load),
      .test_enable (scan_en),
      .gated_clk   (last_clk)
    );

    always_ff @(posedge last_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_time <= '0;
        last_link <= '0;
      end else begin
        last_time <= record_time(selected.record);
        last_link <= selected.link;
      end
    end

    assign marker_valid = last_valid;
    assign marker_time  = last_time;
    assign marker_link  = last_link;
    assign marker_load  = last_load;
  end else begin : g_inner
    assign show_bound   = decided & selected.marker;
    assign marker_valid = 1'b0;
    assign marker_time  = '0;
    assign marker_link  = '0;
    assign marker_load  = 1'b0;
  end

  // load output and skid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_full     <= 1'b0;
      out_register <= '0;
      skid_full    <= 1'b0;
    end else if (out_free) begin
      if (skid_full) begin
        out_full     <= 1'b1;
        out_register <= skid_register;
        skid_full    <= 1'b0;
      end else begin
        out_full     <= take | show_bound;
        out_register <= selected;
      end
    end else if (take) begin
      skid_full <= 1'b1;
    end
  end

  // gate the skid register
  logic skid_clk;
  logic skid_load;

  assign skid_load = take & !out_free;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_register <= '0;
    end else begin
      skid_register <= selected;
    end
  end

  assign out_valid   = out_full;
  assign out_item    = out_register;
  assign occupied    = holds_item | skid_full;
  assign out_present = a_present | b_present | occupied;

  // check invariants
  logic unused_clear;
  logic skid_in_order;

  assign unused_clear  = clear;
  assign skid_in_order = !key_before(record_time(selected.record), selected.link,
                                     record_time(out_register.record), out_register.link);


`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !skid_full || holds_item);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !skid_full || !skid_register.marker);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !take || out_free || skid_in_order);
`endif

endmodule
