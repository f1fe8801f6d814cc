// Bunch window

module bunch_window
  import roc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             gate_enable,
  input  logic                   in_valid,
  input  item_t                  in_item,
  output logic                   in_ready,
  output logic                   out_valid,
  output item_t                  out_item,
  output logic [2:0]             out_class,
  input  logic                   out_ready,
  input  logic                   table_request,
  input  logic                   table_write,
  input  logic [9:0]             table_address,
  input  logic [31:0]            table_write_data,
  output logic                   table_done,
  output logic [31:0]            table_read_data,
  output logic                   idle,
  output logic [CHIP_COUNTS-1:0] counts
);

  // Room for the three stages in flight, the item that may follow them and the one at the output,
  // so that a registered in_ready can stay high while the output is taken every cycle.
  localparam int QUEUE_DEPTH = 5;

  logic        ready_register;
  logic [2:0]  owned;
  logic        address_valid;
  logic        address_table;
  item_t       address_item;
  logic        access_valid;
  logic        access_table;
  item_t       access_item;
  logic        check_valid;
  logic        check_table;
  item_t       check_item;
  logic        sram_enable;
  logic        sram_write;
  logic [9:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_read_data;
  logic [31:0] read_data;

  // Take a table access in the first cycle with none in flight, so that a request may be a pulse or
  // be held until the cycle of table_done, but no longer.
  logic table_busy;
  logic table_take;
  logic accept;

  assign table_busy = address_table | access_table | check_table;
  assign table_take = table_request & ~table_busy;
  assign in_ready   = ready_register & ~table_take;
  assign accept     = in_valid & in_ready;

  // load the address stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_table <= 1'b0;
    end else begin
      address_valid <= accept;
      address_table <= table_take;
    end
  end

  // A table write that has executed must reach the SRAM's edge whole, so the
  // macro's controls clear on a clock edge in reset, never between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= table_take | (accept & ~in_item.marker);
      sram_write  <= table_take & table_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_take) begin
      sram_address <= table_address;
    end else if (accept) begin
      sram_address <= in_item.record[22:13];
    end
  end

  // gate the address stage item
  logic address_item_clk;
  logic address_item_load;

  assign address_item_load = accept;

  clock_gate u_address_item_gate (
    .clk         (clk),
    .enable      (address_item_load),
    .test_enable (scan_en),
    .gated_clk   (address_item_clk)
  );

  always_ff @(posedge address_item_clk) begin
    address_item <= in_item;
  end

  // gate the table write data
  logic sram_write_data_clk;
  logic sram_write_data_load;

  assign sram_write_data_load = table_take;

  clock_gate u_sram_write_data_gate (
    .clk         (clk),
    .enable      (sram_write_data_load),
    .test_enable (scan_en),
    .gated_clk   (sram_write_data_clk)
  );

  always_ff @(posedge sram_write_data_clk) begin
    sram_write_data <= table_write_data;
  end

  // read the fill-pattern table
  sram_1024x32 u_bunch_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // follow the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_table <= 1'b0;
      check_valid  <= 1'b0;
      check_table  <= 1'b0;
    end else begin
      access_valid <= address_valid;
      access_table <= address_table;
      check_valid  <= access_valid;
      check_table  <= access_table;
    end
  end

  // The macro holds its read data until the next read, so the pin register loads every cycle.
  always_ff @(posedge clk) begin
    access_item <= address_item;
    check_item  <= access_item;
    read_data   <= sram_read_data;
  end

  assign table_done      = check_table;
  assign table_read_data = read_data;

  // check the hit against its bucket
  logic [4:0] window_start;
  logic [4:0] window_end;
  logic [2:0] table_class;
  logic [4:0] fine;
  logic       pass;
  logic       push;
  logic       drop;

  assign window_start = read_data[4:0];
  assign window_end   = read_data[12:8];
  assign table_class  = read_data[18:16];
  assign fine         = check_item.record[12:8];
  assign pass         = check_item.marker
                      | ((fine >= window_start) & (fine <= window_end) & gate_enable[table_class]);
  assign push         = check_valid & pass;
  assign drop         = check_valid & ~pass;

  // queue the passed items, the oldest at the output
  logic                   pop;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  item_t [QUEUE_DEPTH-1:0] queue_item;
  logic  [QUEUE_DEPTH-1:0][2:0] queue_class;
  logic [QUEUE_DEPTH-1:0] valid_above;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] write_here;

  assign pop         = queue_valid[0] & out_ready;
  assign valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    item_t      next_item;
    logic [2:0] next_class;
    logic       previous_valid;
    logic       queue_clk;
    logic       queue_load;

    // A pop moves an entry down from the one above, and the last entry has none.
    if (index == QUEUE_DEPTH - 1) begin : g_last
      assign queue_load = write_here[index];
      assign next_item  = check_item;
      assign next_class = table_class;
    end else begin : g_inner
      assign queue_load = write_here[index] | pop;
      assign next_item  = write_here[index] ? check_item : queue_item[index + 1];
      assign next_class = write_here[index] ? table_class : queue_class[index + 1];
    end

    if (index == 0) begin : g_first
      assign previous_valid = 1'b1;
    end else begin : g_next
      assign previous_valid = shifted_valid[index - 1];
    end

    assign shifted_valid[index] = pop ? valid_above[index] : queue_valid[index];
    assign write_here[index]    = push & ~shifted_valid[index] & previous_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid[index] <= 1'b0;
      end else begin
        queue_valid[index] <= shifted_valid[index] | write_here[index];
      end
    end

    // gate the entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_item[index]  <= next_item;
      queue_class[index] <= next_class;
    end
  end

  assign out_valid = queue_valid[0];
  assign out_item  = queue_item[0];
  assign out_class = queue_class[0];

  // count the items owned, in flight or queued, and stop taking new ones before the queue could overflow
  logic [2:0] owned_next;

  assign owned_next = owned + 3'(accept) - 3'(pop) - 3'(drop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned          <= '0;
      ready_register <= 1'b0;
    end else begin
      owned          <= owned_next;
      ready_register <= owned_next < 3'(QUEUE_DEPTH);
    end
  end

  assign idle = owned == '0;

  // count dropped hits
  logic drop_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= drop;
    end
  end

  always_comb begin
    counts                   = '0;
    counts[COUNT_BUNCH_DROP] = drop_pulse;
  end

`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && &queue_valid && !pop));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) owned <= 3'(QUEUE_DEPTH));
`endif

endmodule
