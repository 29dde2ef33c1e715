foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance per layer, as in the sign-off analysis
foreach {layer ohms} {
    Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0 Metal4 0.103
    Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145
} {
    [$tech findLayer $layer] setResistance $ohms
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY)
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# loads as the merge wrote them, named without escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set stream [open $::env(LOADS)]
set count 0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name power
    if {![dict exists $instances $name]} {
        puts "Error: $name of $::env(LOADS) is not in $::env(DEF_FILE)"
        exit 1
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $power
    incr count
}
close $stream
puts "combined: $count loads on $::env(NET)"

# taps are the top's own supply pins, so the sources need no setting
analyze_power_grid -net $::env(NET) -voltage_file $::env(VOLTAGE_FILE)
puts "combined: done"
