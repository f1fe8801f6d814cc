# Take the clock attribute off ring_clk in a copy of the typical Liberty
/^    pin("ring_clk") {$/,/^    }$/{/^      clock : true;$/d}
