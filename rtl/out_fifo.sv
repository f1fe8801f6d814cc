// Output event FIFO

module out_fifo
  import roc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   scan_en,
  input  logic   in_valid,
  input  event_t in_event,
  output logic   in_ready,
  output logic   out_valid,
  output event_t out_event,
  input  logic   out_ready,
  output logic   nonempty
);

  // The reserved bits of an event are neither stored nor forwarded.
  localparam int WORD_BITS = 57;

  logic push;
  logic pop;

  // write stage, two entries
  logic [WORD_BITS-1:0] stage_head;
  logic [WORD_BITS-1:0] stage_tail;
  logic                 stage_head_valid;
  logic                 stage_tail_valid;
  logic                 stage_head_free;
  logic                 stage_head_next_valid;
  logic                 stage_tail_next_valid;
  logic                 push_to_head;

  // macro requests
  logic [9:0]           write_pointer;
  logic [9:0]           read_pointer;
  logic                 sram_empty;
  logic                 sram_full;
  logic                 read_issue;
  logic                 write_issue;
  logic                 sram_enable;
  logic                 sram_write;
  logic [8:0]           sram_address;
  logic [WORD_BITS-1:0] sram_write_data;
  logic [63:0]          macro_data;

  // read pipeline and output registers
  logic                 request_read;
  logic                 macro_read;
  logic [WORD_BITS-1:0] pin_data;
  logic                 pin_valid;
  logic [WORD_BITS-1:0] head_data;
  logic                 head_valid;
  logic                 head_free;
  logic [2:0]           held_count;

  assign push = in_valid && in_ready;
  assign pop  = out_valid && out_ready;

  // count macro state
  assign sram_empty = (write_pointer == read_pointer);
  assign sram_full  = (write_pointer[9] != read_pointer[9]) && (write_pointer[8:0] == read_pointer[8:0]);

  // count words bound for the pin and head registers
  assign request_read = sram_enable && !sram_write;
  assign held_count   = 3'(head_valid) + 3'(pin_valid) + 3'(request_read) + 3'(macro_read);

  // Hold at most two words in the head and pin registers, counting reads in
  // flight. The read loop takes four cycles and the port takes a word every
  // second cycle at most, so reads go first on the macro port.
  assign read_issue  = !sram_empty && ((held_count < 3'd2) || pop);
  assign write_issue = stage_head_valid && !read_issue && !sram_full;

  // steer the stage
  assign stage_head_free       = !stage_head_valid || write_issue;
  assign push_to_head          = push && stage_head_free && !stage_tail_valid;
  assign stage_head_next_valid = stage_head_free ? (stage_tail_valid || push) : 1'b1;
  assign stage_tail_next_valid = (stage_tail_valid && !stage_head_free) || (push && !push_to_head);

  // fill the write stage
  logic stage_head_clk;
  logic stage_head_load;
  logic stage_tail_clk;
  logic stage_tail_load;

  assign stage_head_load = (stage_head_free && stage_tail_valid) || push_to_head;
  assign stage_tail_load = push && !push_to_head;

  clock_gate u_stage_head_gate (
    .clk         (clk),
    .enable      (stage_head_load),
    .test_enable (scan_en),
    .gated_clk   (stage_head_clk)
  );

  clock_gate u_stage_tail_gate (
    .clk         (clk),
    .enable      (stage_tail_load),
    .test_enable (scan_en),
    .gated_clk   (stage_tail_clk)
  );

  always_ff @(posedge stage_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head <= '0;
    end else if (stage_head_free && stage_tail_valid) begin
      stage_head <= stage_tail;
    end else begin
      stage_head <= in_event[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge stage_tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_tail <= '0;
    end else begin
      stage_tail <= in_event[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_head_valid <= 1'b0;
      stage_tail_valid <= 1'b0;
      in_ready         <= 1'b0;
    end else begin
      stage_head_valid <= stage_head_next_valid;
      stage_tail_valid <= stage_tail_next_valid;
      in_ready         <= !(stage_head_next_valid && stage_tail_next_valid);
    end
  end

  // issue one macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_address  <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      sram_enable <= read_issue || write_issue;
      sram_write  <= write_issue;
      if (read_issue) begin
        sram_address <= read_pointer[8:0];
        read_pointer <= read_pointer + 10'd1;
      end else if (write_issue) begin
        sram_address  <= write_pointer[8:0];
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

  // gate the write data
  logic sram_write_data_clk;
  logic sram_write_data_load;

  assign sram_write_data_load = write_issue;

  clock_gate u_sram_write_data_gate (
    .clk         (clk),
    .enable      (sram_write_data_load),
    .test_enable (scan_en),
    .gated_clk   (sram_write_data_clk)
  );

  always_ff @(posedge sram_write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= stage_head;
    end
  end

  sram_512x64 u_out_fifo (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({{(64 - WORD_BITS){1'b0}}, sram_write_data}),
    .read_data  (macro_data)
  );

  // Load the pin register every cycle; the macro holds its output until the
  // next read, so the register keeps a word until another read lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
    end else begin
      pin_data <= macro_data[WORD_BITS-1:0];
    end
  end

  // track reads in flight
  assign head_free = !head_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      pin_valid  <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      macro_read <= request_read;
      pin_valid  <= macro_read || (pin_valid && !head_free);
      if (head_free) begin
        head_valid <= pin_valid;
      end
    end
  end

  // gate the head register
  logic head_data_clk;
  logic head_data_load;

  assign head_data_load = head_free && pin_valid;

  clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_data_load),
    .test_enable (scan_en),
    .gated_clk   (head_data_clk)
  );

  always_ff @(posedge head_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= pin_data;
    end
  end

  assign out_valid = head_valid;
  assign out_event = event_t'({{(64 - WORD_BITS){1'b0}}, head_data});

  // report any word held
  assign nonempty = stage_head_valid || !sram_empty || request_read || macro_read || pin_valid || head_valid;

`ifndef SYNTHESIS
  // check invariants from the first reset on
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  held_within_credit : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) held_count <= 3'd2);
  pin_not_overwritten : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(macro_read && pin_valid && !head_free));
  stage_not_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && stage_tail_valid && !stage_head_free));
`endif

endmodule
