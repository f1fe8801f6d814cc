#!/bin/sh
# Copy of the RTL with one more register stage on the output port's pins
set -e
mkdir -p "$2"
cp "$1"/*.sv "$2"/

# rename the port's own flops, then register them once more
sed -i -e '/^);$/,$ s/out_frame/frame_launch/g' -e '/^);$/,$ s/out_data/data_launch/g' "$2"/out_port.sv
sed -i '/^);$/a\
\
  logic        frame_launch;\
  logic [23:0] data_launch;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      out_frame <= 1'"'"'b0;\
      out_data  <= '"'"'0;\
    end else begin\
      out_frame <= frame_launch;\
      out_data  <= data_launch;\
    end\
  end' "$2"/out_port.sv
grep -q 'out_frame <= frame_launch;' "$2"/out_port.sv
