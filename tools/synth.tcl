array set option {parameters {} blackboxes {} threads 4}
array set option $argv

set out $option(out)

set_thread_count $option(threads)

# libraries, macros last
foreach library $option(liberty) {
    read_liberty $library
}

# wire estimate
read_lef {*}$option(lef)

# latches stay inside clock_gate, scan flops and delay cells belong to later stages
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_* sg13g2_sdf* sg13g2_dlygate*
    sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $option(resets)
set_keep_hierarchy -all

# sources
set list [open $option(files)]
set files [split [string trim [read $list]] \n]
close $list
set settings {}
foreach parameter $option(parameters) {
    lappend settings -parameter $parameter
}
foreach blackbox $option(blackboxes) {
    lappend settings -blackbox $blackbox
}
read_rtl -top $option(top) {*}$settings {*}$files

read_sdc -read_dir /opt/signoff $option(sdc)

# wrapper cells stay as instantiated, also a gate that is always open
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_and2_1}]

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# cell counts, buffers and ties apart
set count [dict create cells 0 logic_cells 0 buffers 0 ties 0 macros 0]
set area [dict create cells 0.0 logic_cells 0.0 buffers 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || $master in $option(blackboxes)} {
        dict incr count macros
        continue
    }
    set size [get_property $cell area]
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    if {[get_property $cell is_buffer]} {
        dict incr count buffers
        dict set area buffers [expr {[dict get $area buffers] + $size}]
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr count ties
    } else {
        dict incr count logic_cells
        dict set area logic_cells [expr {[dict get $area logic_cells] + $size}]
    }
}

set summary [open $out/counts.txt w]
dict for {name value} $count {
    puts $summary [format "%-24s %d" $name $value]
}
set registers 0
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        incr registers
    }
}
puts $summary [format "%-24s %d" registers $registers]
dict for {name value} $area {
    puts $summary [format "%-24s %.1f" ${name}_area_um2 $value]
}
puts $summary [format "%-24s %.3f" worst_slack_ns [worst_slack -max]]
puts $summary [format "%-24s %.3f" total_negative_slack_ns [total_negative_slack -max]]
close $summary
