// Six-link merge tree

module merge_tree
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   run_arm,
  input  logic                   merge_hold,
  input  logic                   link_present    [NUM_LINKS],
  input  logic                   link_valid      [NUM_LINKS],
  input  item_t                  link_item       [NUM_LINKS],
  output logic                   link_pop        [NUM_LINKS],
  input  logic                   link_backlogged [NUM_LINKS],
  output logic                   out_valid,
  output item_t                  out_item,
  input  logic                   out_ready,
  output logic                   high_valid,
  output roc_time_t              high_time,
  output logic [2:0]             high_link,
  output logic                   none_present,
  input  logic                   downstream_empty,
  output logic [CHIP_COUNTS-1:0] counts
);

  // A record taken at level 1 leaves the root three cycles later.
  localparam int TREE_DEPTH = 3;
  localparam int LEVEL_ONE  = 3;
  localparam int CANDIDATES = LEVEL_ONE + 1;

  logic clear;

  // level 1 nodes
  logic       level_present  [LEVEL_ONE];
  logic       level_valid    [LEVEL_ONE];
  item_t      level_item     [LEVEL_ONE];
  logic       level_pop      [LEVEL_ONE];
  logic       level_occupied [LEVEL_ONE];
  logic       unused_marker_valid [LEVEL_ONE + 1];
  roc_time_t  unused_marker_time  [LEVEL_ONE + 1];
  logic [2:0] unused_marker_link  [LEVEL_ONE + 1];
  logic       unused_marker_load  [LEVEL_ONE + 1];

  for (genvar node = 0; node < LEVEL_ONE; node++) begin : g_level_one
    merge_node #(
      .ROOT (1'b0)
    ) u_node (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .hold         (merge_hold),
      .clear        (1'b0),
      .a_present    (link_present[2 * node]),
      .a_valid      (link_valid[2 * node]),
      .a_item       (link_item[2 * node]),
      .a_pop        (link_pop[2 * node]),
      .b_present    (link_present[2 * node + 1]),
      .b_valid      (link_valid[2 * node + 1]),
      .b_item       (link_item[2 * node + 1]),
      .b_pop        (link_pop[2 * node + 1]),
      .out_present  (level_present[node]),
      .out_valid    (level_valid[node]),
      .out_item     (level_item[node]),
      .out_pop      (level_pop[node]),
      .occupied     (level_occupied[node]),
      .marker_valid (unused_marker_valid[node]),
      .marker_time  (unused_marker_time[node]),
      .marker_link  (unused_marker_link[node]),
      .marker_load  (unused_marker_load[node])
    );
  end

  // level 2 node
  logic  middle_present;
  logic  middle_valid;
  item_t middle_item;
  logic  middle_pop;
  logic  middle_occupied;

  merge_node #(
    .ROOT (1'b0)
  ) u_middle (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (merge_hold),
    .clear        (1'b0),
    .a_present    (level_present[0]),
    .a_valid      (level_valid[0]),
    .a_item       (level_item[0]),
    .a_pop        (level_pop[0]),
    .b_present    (level_present[1]),
    .b_valid      (level_valid[1]),
    .b_item       (level_item[1]),
    .b_pop        (level_pop[1]),
    .out_present  (middle_present),
    .out_valid    (middle_valid),
    .out_item     (middle_item),
    .out_pop      (middle_pop),
    .occupied     (middle_occupied),
    .marker_valid (unused_marker_valid[LEVEL_ONE]),
    .marker_time  (unused_marker_time[LEVEL_ONE]),
    .marker_link  (unused_marker_link[LEVEL_ONE]),
    .marker_load  (unused_marker_load[LEVEL_ONE])
  );

  // root node
  logic       root_present;
  logic       root_pop;
  logic       root_occupied;
  logic       marker_valid;
  roc_time_t  marker_time;
  logic [2:0] marker_link;
  logic       marker_load;

  assign root_pop = out_valid & out_ready;

  merge_node #(
    .ROOT (1'b1)
  ) u_root (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (merge_hold),
    .clear        (clear),
    .a_present    (middle_present),
    .a_valid      (middle_valid),
    .a_item       (middle_item),
    .a_pop        (middle_pop),
    .b_present    (level_present[2]),
    .b_valid      (level_valid[2]),
    .b_item       (level_item[2]),
    .b_pop        (level_pop[2]),
    .out_present  (root_present),
    .out_valid    (out_valid),
    .out_item     (out_item),
    .out_pop      (root_pop),
    .occupied     (root_occupied),
    .marker_valid (marker_valid),
    .marker_time  (marker_time),
    .marker_link  (marker_link),
    .marker_load  (marker_load)
  );

  // find presence and occupancy
  logic any_present;
  logic all_backlogged;
  logic tree_occupied;

  always_comb begin
    any_present    = 1'b0;
    all_backlogged = 1'b1;
    for (int link = 0; link < NUM_LINKS; link++) begin
      any_present    = any_present | link_present[link];
      all_backlogged = all_backlogged & (!link_present[link] | link_backlogged[link]);
    end
  end

  assign tree_occupied = level_occupied[0] | level_occupied[1] | level_occupied[2]
                       | middle_occupied | root_occupied;
  assign none_present  = !any_present & !tree_occupied;
  // A new stream may start earlier than entries still in the window, so the
  // high mark stays until everything behind the tree has drained too.
  assign clear         = run_arm | (none_present & downstream_empty);

  // keep the last key taken at level 1
  logic [CANDIDATES-1:0] winner;
  logic       candidate_valid [CANDIDATES];
  roc_time_t  candidate_time  [CANDIDATES];
  logic [2:0] candidate_link  [CANDIDATES];

  for (genvar node = 0; node < LEVEL_ONE; node++) begin : g_last_taken
    logic       taken;
    roc_time_t  taken_time;
    logic [2:0] taken_link;

    assign taken      = link_pop[2 * node] | link_pop[2 * node + 1];
    assign taken_time = link_pop[2 * node] ? record_time(link_item[2 * node].record)
                                           : record_time(link_item[2 * node + 1].record);
    assign taken_link = link_pop[2 * node] ? link_item[2 * node].link : link_item[2 * node + 1].link;

    // A key that is not the latest is dropped, so that a node whose links
    // have left keeps no key that could age past half the time range.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_valid[node] <= 1'b0;
      end else if (clear) begin
        candidate_valid[node] <= 1'b0;
      end else if (taken) begin
        candidate_valid[node] <= 1'b1;
      end else if (!winner[node]) begin
        candidate_valid[node] <= 1'b0;
      end
    end

    // gate the taken key
    logic candidate_clk;
    logic candidate_load;

    assign candidate_load = taken & !clear;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_load),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    always_ff @(posedge candidate_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_time[node] <= '0;
        candidate_link[node] <= '0;
      end else begin
        candidate_time[node] <= taken_time;
        candidate_link[node] <= taken_link;
      end
    end
  end

  // The root's last marker is a candidate from its emission until another
  // candidate is later, so that it cannot age either.
  logic marker_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_current <= 1'b0;
    end else if (clear) begin
      marker_current <= 1'b0;
    end else if (marker_load) begin
      marker_current <= 1'b1;
    end else if (!winner[LEVEL_ONE]) begin
      marker_current <= 1'b0;
    end
  end

  assign candidate_valid[LEVEL_ONE] = marker_valid & marker_current;
  assign candidate_time[LEVEL_ONE]  = marker_time;
  assign candidate_link[LEVEL_ONE]  = marker_link;

  // Pick the latest candidate with every pair compared at once, so the high
  // mark costs one compare and a select; equal keys go to the lower index.

  always_comb begin
    for (int first = 0; first < CANDIDATES; first++) begin
      winner[first] = candidate_valid[first];
    end
    for (int first = 0; first < CANDIDATES; first++) begin
      for (int second = first + 1; second < CANDIDATES; second++) begin
        if (key_before(candidate_time[first], candidate_link[first],
                       candidate_time[second], candidate_link[second])) begin
          winner[first]  = winner[first] & !candidate_valid[second];
        end else begin
          winner[second] = winner[second] & !candidate_valid[first];
        end
      end
    end
  end

  // select and register the high mark
  roc_time_t  latest_time;
  logic [2:0] latest_link;

  always_comb begin
    latest_time = '0;
    latest_link = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      latest_time = latest_time | (winner[index] ? candidate_time[index] : '0);
      latest_link = latest_link | (winner[index] ? candidate_link[index] : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_time  <= '0;
      high_link  <= '0;
    end else if (clear) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= winner != '0;
      high_time  <= latest_time;
      high_link  <= latest_link;
    end
  end

  // Delay the backlog condition by the tree depth so that it lines up with
  // the records that leave the root.
  logic                  backlog_now;
  logic [TREE_DEPTH-1:0] backlog_delay;
  logic                  backlog_aligned;
  logic                  leaves_record;

  assign backlog_now     = !merge_hold & any_present & all_backlogged;
  assign backlog_aligned = backlog_delay[TREE_DEPTH-1];
  assign leaves_record   = root_pop & !out_item.marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backlog_delay <= '0;
    end else begin
      backlog_delay <= {backlog_delay[TREE_DEPTH-2:0], backlog_now};
    end
  end

  // register counter pulses
  logic merge_record;
  logic backlog_cycle;
  logic backlog_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_record   <= 1'b0;
      backlog_cycle  <= 1'b0;
      backlog_record <= 1'b0;
    end else begin
      merge_record   <= leaves_record;
      backlog_cycle  <= backlog_aligned & out_ready;
      backlog_record <= backlog_aligned & leaves_record;
    end
  end

  always_comb begin
    counts                       = '0;
    counts[COUNT_MERGE_RECORD]   = merge_record;
    counts[COUNT_BACKLOG_CYCLE]  = backlog_cycle;
    counts[COUNT_BACKLOG_RECORD] = backlog_record;
  end

  logic unused_root_present;
  assign unused_root_present = root_present;

endmodule
