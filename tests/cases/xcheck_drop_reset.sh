#!/bin/sh
# Copy of the RTL with the output port's reset of out_frame dropped
set -e
mkdir -p "$2"
cp "$1"/*.sv "$2"/
sed -i 's/^      out_frame   <= 1.b0;$/      out_frame   <= out_frame;/' "$2"/out_port.sv
grep -q 'out_frame   <= out_frame;' "$2"/out_port.sv
