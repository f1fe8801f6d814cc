# Chip synthesis

# Read the words from tools.mk
lassign $argv top file_list sdc out_dir
foreach name {top file_list sdc out_dir} {
    if {[set $name] eq ""} {
        puts stderr "synth.tcl: usage: gatesyn synth.tcl TOP FILE_LIST SDC OUT_DIR"
        exit 2
    }
}
file mkdir $out_dir

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first, then pads and SRAMs
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SRAM_MACROS) {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Read the process wires, not the library's wire load model
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Bar the cells that only the RTL or the layout places
# Pads would otherwise serve as buffers. The flow swaps in the scan flops
# after the floorplan, the RTL instantiates the clock gates, and delay cells
# are kept for hold repair. The bus keeper and the platform's barred flop
# have no use here.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_lgcp_* sg13g2_slgcp_*
    sg13g2_dlygate4sd*
    sg13g2_sighold
    sg13g2_dfrbp_2
}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set files {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_channel
puts "synth.tcl: [llength $files] source files, top $top"
read_rtl -top $top {*}$files

read_sdc $sdc

# Keep the scan output muxes as instantiated
# Their scan inputs are tied low until the layout stitches the chains, and
# synthesis would otherwise fold each mux into an AND gate.
set scan_out_muxes [get_cells -hierarchical *u_scan_out_mux.u_cell]
if {[llength $scan_out_muxes] != 6} {
    error "synth.tcl: [llength $scan_out_muxes] scan output muxes found, not 6"
}
set_dont_touch $scan_out_muxes

# Leave the output port to layout
# Synthesis times no clock network, so the forwarded clock would arrive about
# 7 ns early and hold back the whole clock. The port flops drive their pads
# directly, so there is nothing to build on these paths.
set_false_path -to [get_ports {out_data* out_frame}]

synthesize -effort medium

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_memories > $out_dir/memories.txt
write_register_record $out_dir/registers.tsv
puts "synth.tcl: wrote $out_dir/$top.v"
