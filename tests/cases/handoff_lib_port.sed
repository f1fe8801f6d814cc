# Drop the pin group of ring_out from a copy of the slow Liberty
/^    pin("ring_out") {$/,/^    }$/d
