// Link clock crossing FIFO

module link_fifo #(
  parameter int WIDTH = 51,
  parameter int ADDRESS_BITS = 2
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             scan_en,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  full;

  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] write_gray_synced;

  // full when the pointers differ in their two top Gray bits only
  assign full = (write_gray == {~read_gray_synced[ADDRESS_BITS -: 2], read_gray_synced[ADDRESS_BITS-2:0]});
  assign write_binary_next = write_binary + 1'b1;

  // write in the link domain
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // gate each entry on the link clock
  for (genvar index = 0; index < DEPTH; index++) begin : g_storage
    logic entry_load;
    logic entry_clk;

    assign entry_load = write_valid && !full && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(index));

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[index] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_synced)
  );

  // read in the core domain
  assign read_valid = (read_gray != write_gray_synced);
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_pop && read_valid) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_synced)
  );

endmodule
