// Coincidence window

module coinc_window
  import roc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   run_arm,
  input  logic                   flush,
  input  logic [7:0]             coinc_time,
  input  logic [10:0]            harmonic,
  input  logic                   in_valid,
  input  item_t                  in_item,
  input  logic [2:0]             in_class,
  output logic                   in_ready,
  output logic                   out_valid,
  output event_t                 out_event,
  input  logic                   out_ready,
  output logic [CHIP_COUNTS-1:0] counts,
  output logic                   empty
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_DEPTH + 1);

  // Test a after b modulo 2^24 by a compare and an equality, which are shallower than a zero test of the difference.
  function automatic logic time_after(roc_time_t a, roc_time_t b);
    return (a != b) && !(a[23] ^ b[23] ^ (a[22:0] < b[22:0]));
  endfunction

  logic [WINDOW_DEPTH-1:0] entry_valid;
  logic [WINDOW_DEPTH-1:0] head_select;
  logic [WINDOW_DEPTH-1:0] tail_select;
  logic [WINDOW_DEPTH-1:0] from_head;
  logic [COUNT_WIDTH-1:0]  count;
  logic                    ready_register;
  logic                    skid_valid;
  event_t                  skid_event;
  logic                    newest_valid;
  roc_time_t               newest_time;

  // take the hit fields
  logic        accept;
  logic        hit_accept;
  roc_time_t   item_time;
  logic [15:0] hit_pixel;
  logic [7:0]  hit_row;
  logic [7:0]  hit_column;
  logic [7:0]  hit_tot;

  assign in_ready   = ready_register & ~run_arm;
  assign accept     = in_valid & in_ready;
  assign hit_accept = accept & ~in_item.marker;
  assign item_time  = record_time(in_item.record);
  assign hit_pixel  = in_item.record[47:32];
  assign hit_row    = in_item.record[47:40];
  assign hit_column = in_item.record[39:32];
  assign hit_tot    = in_item.record[7:0];

  // find the neighbour rows and columns, without wrap
  logic [7:0] row_above;
  logic [7:0] row_below;
  logic [7:0] column_above;
  logic [7:0] column_below;
  logic       row_above_valid;
  logic       row_below_valid;
  logic       column_above_valid;
  logic       column_below_valid;

  assign row_above          = hit_row + 8'd1;
  assign row_below          = hit_row - 8'd1;
  assign column_above       = hit_column + 8'd1;
  assign column_below       = hit_column - 8'd1;
  assign row_above_valid    = hit_row != 8'hFF;
  assign row_below_valid    = hit_row != 8'h00;
  assign column_above_valid = hit_column != 8'hFF;
  assign column_below_valid = hit_column != 8'h00;

  // compute the deadline of a new entry, carried into the next orbit at the harmonic number
  logic [15:0] deadline_sum;
  logic [14:0] deadline_wrapped;
  logic        deadline_wrap;
  roc_time_t   hit_deadline;

  assign deadline_sum     = {1'b0, item_time[14:0]} + {8'b0, coinc_time};
  assign deadline_wrapped = item_time[14:0] + {7'b0, coinc_time} - {harmonic[9:0], 5'b0};
  assign deadline_wrap    = deadline_sum >= {harmonic, 5'b0};
  assign hit_deadline     = deadline_wrap ? {item_time[23:15] + 9'd1, deadline_wrapped}
                                          : {item_time[23:15], deadline_sum[14:0]};

  // keep the entries
  logic [WINDOW_DEPTH-1:0] match;
  logic [WINDOW_DEPTH-1:0] merge_select;
  logic [WINDOW_DEPTH-1:0] insert_select;
  roc_time_t               entry_time     [WINDOW_DEPTH];
  roc_time_t               entry_deadline [WINDOW_DEPTH];
  logic [2:0]              entry_link     [WINDOW_DEPTH];
  logic [15:0]             entry_pixel    [WINDOW_DEPTH];
  logic [2:0]              entry_class    [WINDOW_DEPTH];
  logic [10:0]             entry_sum      [WINDOW_DEPTH];

  for (genvar index = 0; index < WINDOW_DEPTH; index++) begin : g_entry
    logic        insert_clock;
    logic        pixel_clock;
    logic        sum_clock;
    logic        larger;
    logic [2:0]  link;
    roc_time_t   first_time;
    roc_time_t   deadline;
    logic [2:0]  gate_class;
    logic [15:0] pixel;
    logic [7:0]  largest;
    logic [10:0] sum;
    logic [11:0] sum_total;
    logic        same_row;
    logic        same_column;
    logic        row_near;
    logic        column_near;
    logic        in_time;

    // gate the entry clocks
    clock_gate u_insert_gate (
      .clk         (clk),
      .enable      (insert_select[index]),
      .test_enable (scan_en),
      .gated_clk   (insert_clock)
    );

    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (insert_select[index] | (merge_select[index] & larger)),
      .test_enable (scan_en),
      .gated_clk   (pixel_clock)
    );

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (insert_select[index] | merge_select[index]),
      .test_enable (scan_en),
      .gated_clk   (sum_clock)
    );

    // keep the first hit
    always_ff @(posedge insert_clock) begin
      link       <= in_item.link;
      first_time <= item_time;
      deadline   <= hit_deadline;
      gate_class <= in_class;
    end

    // compare with the hit
    assign same_row    = pixel[15:8] == hit_row;
    assign same_column = pixel[7:0] == hit_column;
    assign row_near    = same_row
                       | (row_above_valid & (pixel[15:8] == row_above))
                       | (row_below_valid & (pixel[15:8] == row_below));
    assign column_near = same_column
                       | (column_above_valid & (pixel[7:0] == column_above))
                       | (column_below_valid & (pixel[7:0] == column_below));
    assign in_time     = !time_after(item_time, deadline);

    assign match[index] = entry_valid[index]
                        & (link == in_item.link)
                        & row_near
                        & column_near
                        & ~(same_row & same_column)
                        & in_time;

    // show the pixel with the largest single value, a tie keeping the entry's own
    assign larger = hit_tot > largest;

    always_ff @(posedge pixel_clock) begin
      pixel   <= hit_pixel;
      largest <= hit_tot;
    end

    // start or add to the sum
    assign sum_total = {1'b0, sum} + {4'b0, hit_tot};

    always_ff @(posedge sum_clock) begin
      if (match[index]) begin
        sum <= sum_total[11] ? 11'h7FF : sum_total[10:0];
      end else begin
        sum <= {3'b0, hit_tot};
      end
    end

    assign entry_time[index]     = first_time;
    assign entry_deadline[index] = deadline;
    assign entry_link[index]     = link;
    assign entry_pixel[index]    = pixel;
    assign entry_class[index]    = gate_class;
    assign entry_sum[index]      = sum;
  end

  // pick the oldest match, searching from the head and then from the first entry
  logic [2*WINDOW_DEPTH-1:0] first_grant;
  logic [WINDOW_DEPTH-1:0]   oldest;
  logic                      any_match;
  logic                      insert;

  coinc_first #(
    .WIDTH (2 * WINDOW_DEPTH)
  ) u_oldest (
    .request ({match, match & from_head}),
    .grant   (first_grant)
  );

  assign oldest        = first_grant[WINDOW_DEPTH-1:0] | first_grant[2*WINDOW_DEPTH-1:WINDOW_DEPTH];
  assign any_match     = |match;
  assign insert        = hit_accept & ~any_match;
  assign merge_select  = oldest & {WINDOW_DEPTH{hit_accept}};
  assign insert_select = tail_select & {WINDOW_DEPTH{insert}};

  // read the oldest entry
  roc_time_t   head_time;
  roc_time_t   head_deadline;
  logic [2:0]  head_link;
  logic [15:0] head_pixel;
  logic [2:0]  head_class;
  logic [10:0] head_sum;

  always_comb begin
    head_time     = '0;
    head_deadline = '0;
    head_link     = '0;
    head_pixel    = '0;
    head_class    = '0;
    head_sum      = '0;
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      head_time     = head_time     | ({24{head_select[index]}} & entry_time[index]);
      head_deadline = head_deadline | ({24{head_select[index]}} & entry_deadline[index]);
      head_link     = head_link     | ({3{head_select[index]}} & entry_link[index]);
      head_pixel    = head_pixel    | ({16{head_select[index]}} & entry_pixel[index]);
      head_class    = head_class    | ({3{head_select[index]}} & entry_class[index]);
      head_sum      = head_sum      | ({11{head_select[index]}} & entry_sum[index]);
    end
  end

  event_t release_event;

  assign release_event.reserved   = '0;
  assign release_event.orbit      = head_time[23:15];
  assign release_event.link       = head_link;
  assign release_event.pixel      = head_pixel;
  assign release_event.bucket     = head_time[14:5];
  assign release_event.fine       = head_time[4:0];
  assign release_event.gate_class = head_class;
  assign release_event.tot        = head_sum;

  // decide the release of the oldest entry
  logic window_full;
  logic window_almost_full;
  logic window_empty;
  logic due;
  logic forced;
  logic release_space;
  logic release_head;

  assign window_full        = count == COUNT_WIDTH'(WINDOW_DEPTH);
  assign window_almost_full = count == COUNT_WIDTH'(WINDOW_DEPTH - 1);
  assign window_empty       = count == '0;
  assign due                = newest_valid & time_after(newest_time, head_deadline);
  assign forced             = insert & window_full;
  assign release_space      = ~skid_valid | out_ready;
  assign release_head       = ~run_arm & ~window_empty & (forced | due | flush) & release_space;

  // update the entry order
  logic full_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_select <= WINDOW_DEPTH'(1);
      tail_select <= WINDOW_DEPTH'(1);
      from_head   <= '1;
      count       <= '0;
    end else if (run_arm) begin
      entry_valid <= '0;
      head_select <= WINDOW_DEPTH'(1);
      tail_select <= WINDOW_DEPTH'(1);
      from_head   <= '1;
      count       <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(head_select & {WINDOW_DEPTH{release_head}})) | insert_select;
      if (release_head) begin
        head_select <= {head_select[WINDOW_DEPTH-2:0], head_select[WINDOW_DEPTH-1]};
        from_head   <= head_select[WINDOW_DEPTH-1] ? '1 : from_head & ~head_select;
      end
      if (insert) begin
        tail_select <= {tail_select[WINDOW_DEPTH-2:0], tail_select[WINDOW_DEPTH-1]};
      end
      if (insert && !release_head) begin
        count <= count + COUNT_WIDTH'(1);
      end
      if (!insert && release_head) begin
        count <= count - COUNT_WIDTH'(1);
      end
    end
  end

  assign full_next = ~run_arm
                   & ((window_full & (insert | ~release_head))
                   | (window_almost_full & insert & ~release_head));

  assign empty = (entry_valid == '0);

  // track the newest time at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_valid <= 1'b0;
    end else if (run_arm) begin
      newest_valid <= 1'b0;
    end else if (accept) begin
      newest_valid <= 1'b1;
    end
  end

  // An arm already holds in_ready low, so accept alone opens this gate.
  logic newest_time_clk;
  logic newest_time_load;

  assign newest_time_load = accept;

  clock_gate u_newest_time_gate (
    .clk         (clk),
    .enable      (newest_time_load),
    .test_enable (scan_en),
    .gated_clk   (newest_time_clk)
  );

  always_ff @(posedge newest_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_time <= '0;
    end else begin
      newest_time <= item_time;
    end
  end

  // hold released events in an output register and a skid register
  logic output_load;
  logic skid_valid_next;

  assign output_load     = ~out_valid | out_ready;
  assign skid_valid_next = output_load ? (skid_valid & release_head) : (skid_valid | release_head);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (output_load) begin
        out_valid <= skid_valid | release_head;
      end
    end
  end

  // gate the event registers
  logic out_event_clk;
  logic out_event_load;
  logic skid_event_clk;
  logic skid_event_load;

  assign out_event_load  = output_load & (skid_valid | release_head);
  assign skid_event_load = release_head;

  clock_gate u_out_event_gate (
    .clk         (clk),
    .enable      (out_event_load),
    .test_enable (scan_en),
    .gated_clk   (out_event_clk)
  );

  clock_gate u_skid_event_gate (
    .clk         (clk),
    .enable      (skid_event_load),
    .test_enable (scan_en),
    .gated_clk   (skid_event_clk)
  );

  always_ff @(posedge out_event_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_event <= '0;
    end else begin
      out_event <= skid_valid ? skid_event : release_event;
    end
  end

  always_ff @(posedge skid_event_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_event <= '0;
    end else begin
      skid_event <= release_event;
    end
  end

  // accept a hit only where a forced release would find room
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ~full_next | ~skid_valid_next;
    end
  end

  // count merges and forced releases
  logic merge_pulse;
  logic forced_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_pulse  <= 1'b0;
      forced_pulse <= 1'b0;
    end else begin
      merge_pulse  <= hit_accept & any_match;
      forced_pulse <= forced & !time_after(item_time, head_deadline);
    end
  end

  always_comb begin
    counts                      = '0;
    counts[COUNT_WINDOW_MERGE]  = merge_pulse;
    counts[COUNT_WINDOW_FORCED] = forced_pulse;
  end

`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !forced || release_space);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(release_head && |(merge_select & head_select)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) count <= COUNT_WIDTH'(WINDOW_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_valid && !out_valid));
`endif

endmodule
