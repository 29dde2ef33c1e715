read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set work $::env(WORK)

proc fail {message} {
    puts "Error: $message"
    exit 1
}

# sheet resistance per layer, as in the sign-off analysis
foreach {layer ohms} {
    Cont 22.0 Metal1 0.135 Via1 20.0 Metal2 0.103 Via2 20.0 Metal3 0.103 Via3 20.0 Metal4 0.103
    Via4 20.0 Metal5 0.103 TopVia1 4.0 TopMetal1 0.021 TopVia2 2.2 TopMetal2 0.0145
} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        fail "the technology has no layer $layer"
    }
    $tech_layer setResistance $ohms
}

# orientations as matrices, to combine a cell's with its partition's
set matrices {
    R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
    MY {-1 0 0 1} MX {1 0 0 -1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}
}

proc combine {outer inner} {
    lassign [dict get $::matrices $outer] a b c d
    lassign [dict get $::matrices $inner] e f g h
    set product [list [expr {$a * $e + $b * $g}] [expr {$a * $f + $b * $h}] \
        [expr {$c * $e + $d * $g}] [expr {$c * $f + $d * $h}]]
    dict for {name matrix} $::matrices {
        if {$matrix eq $product} {
            return $name
        }
    }
}

proc transformed {transform xmin ymin xmax ymax} {
    set rect [odb::new_Rect $xmin $ymin $xmax $ymax]
    $transform apply $rect
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# partition grid
set grid_nets {}
set vias {}
set wires {}
set pins {}
set cells {}
set stream [open $::env(GRID_FILE)]
while {[gets $stream line] >= 0} {
    switch -- [lindex $line 0] {
        net { dict set grid_nets [lindex $line 1] [lindex $line 2] }
        via { dict set vias [lindex $line 1] [lrange $line 2 end] }
        box - via_at - techvia { dict lappend wires [lindex $line 1] [lreplace $line 1 1] }
        pin { dict lappend pins [lindex $line 1] [lrange $line 2 end] }
        inst { dict set cells [string map {\\ {}} [lindex $line 1]] [lrange $line 1 end] }
        default { fail "unknown line in $::env(GRID_FILE): [string range $line 0 80]" }
    }
}
close $stream
if {[dict size $cells] == 0 || [dict size $wires] == 0} {
    fail "$::env(GRID_FILE) holds no partition grid"
}

# power reports
proc read_power {path} {
    if {![file readable $path]} {
        fail "power report $path is missing"
    }
    set stream [open $path]
    gets $stream header
    if {[split $header \t] ne {instance cell internal_w switching_w leakage_w total_w}} {
        fail "$path does not start with the instance power header"
    }
    set watts {}
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line in $path: $line"
        }
        if {[lindex $fields 5] > 0} {
            dict set watts [lindex $fields 0] [lindex $fields 5]
        }
    }
    close $stream
    return $watts
}
set top_watts [read_power $::env(TOP_POWER)]
set partition_watts [read_power $::env(PARTITION_POWER)]
foreach name [dict keys $partition_watts] {
    if {![dict exists $cells $name]} {
        fail "partition power report names $name, which the partition database lacks"
    }
}

# partition instances of the top
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
        lappend partitions $inst
    }
}
if {$partitions eq ""} {
    fail "the top has no instance of $::env(PARTITION_MASTER)"
}

# leave-out option: PARTITION:LAYER drops the shapes or vias of that layer from one copy
set leave_out {}
set left_out 0
if {[info exists ::env(LEAVE_OUT)] && $::env(LEAVE_OUT) ne ""} {
    set leave_out [split $::env(LEAVE_OUT) :]
    puts "combined: leaving out [lindex $leave_out 1] of [lindex $leave_out 0]"
}

# generated vias of the partition, rebuilt in the top under a prefix
proc top_via {name orient} {
    global block tech vias
    set rotated [expr {$orient in {R90 R270 MXR90 MYR90}}]
    set top_name "vsm_partition_${name}[expr {$rotated ? "_rotated" : ""}]"
    set via [$block findVia $top_name]
    if {$via ne "NULL"} {
        return $via
    }
    lassign [dict get $vias $name] kind values
    set via [odb::dbVia_create $block $top_name]
    if {$kind eq "params"} {
        lassign $values bottom cut top xcut ycut xspace yspace rows columns \
            xbottom ybottom xtop ytop xorigin yorigin xbottom_offset ybottom_offset xtop_offset ytop_offset
        # an array centred on its origin is symmetric under a mirror, and a quarter turn swaps x and y
        if {"$xorigin $yorigin $xbottom_offset $ybottom_offset $xtop_offset $ytop_offset" ne "0 0 0 0 0 0"} {
            if {$orient ne "R0"} {
                fail "via $name is off centre and its partition is placed $orient"
            }
        }
        if {$rotated} {
            lassign [list $ycut $xcut $yspace $xspace $columns $rows $ybottom $xbottom $ytop $xtop] \
                xcut ycut xspace yspace rows columns xbottom ybottom xtop ytop
        }
        set params [odb::new_dbViaParams]
        $params setBottomLayer [$tech findLayer $bottom]
        $params setCutLayer [$tech findLayer $cut]
        $params setTopLayer [$tech findLayer $top]
        $params setXCutSize $xcut
        $params setYCutSize $ycut
        $params setXCutSpacing $xspace
        $params setYCutSpacing $yspace
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $params setXBottomEnclosure $xbottom
        $params setYBottomEnclosure $ybottom
        $params setXTopEnclosure $xtop
        $params setYTopEnclosure $ytop
        $params setXOrigin $xorigin
        $params setYOrigin $yorigin
        $params setXBottomOffset $xbottom_offset
        $params setYBottomOffset $ybottom_offset
        $params setXTopOffset $xtop_offset
        $params setYTopOffset $ytop_offset
        $via setViaParams $params
    } else {
        set turn [odb::new_dbTransform]
        $turn setOrient $orient
        foreach box $values {
            odb::dbBox_create $via [$tech findLayer [lindex $box 0]] {*}[transformed $turn {*}[lrange $box 1 4]]
        }
    }
    return $via
}

# copy each partition's grid and loads into the top
set copies {}
set watts {}
foreach partition $partitions {
    set prefix [$partition getName]
    set transform [$partition getTransform]
    set orient [$partition getOrient]
    set box [$partition getBBox]
    dict set copies $prefix [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    set top_nets {}
    foreach grid_net [dict keys $grid_nets] {
        set iterm [$partition findITerm $grid_net]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "$prefix has no top net on its $grid_net pin"
        }
        dict set top_nets $grid_net [$iterm getNet]
    }

    dict for {grid_net shapes} $wires {
        set net [dict get $top_nets $grid_net]
        set wire [odb::dbSWire_create $net ROUTED]
        set straps {}
        foreach shape $shapes {
            if {[lindex $shape 0] eq "box"} {
                lassign $shape kind layer xmin ymin xmax ymax type
                if {$leave_out eq [list $prefix $layer]} {
                    incr left_out
                    continue
                }
                set rect [transformed $transform $xmin $ymin $xmax $ymax]
                odb::dbSBox_create $wire [$tech findLayer $layer] {*}$rect $type
                dict lappend straps $layer $rect
            } elseif {[lindex $shape 0] eq "via_at"} {
                lassign $shape kind name x y type
                lassign [dict get $vias $name] via_kind values
                if {$via_kind eq "params" && $leave_out eq [list $prefix [lindex $values 1]]} {
                    incr left_out
                    continue
                }
                set point [odb::new_Point $x $y]
                $transform apply $point
                odb::dbSBox_create $wire [top_via $name $orient] [$point getX] [$point getY] $type
            } else {
                lassign $shape kind name x y type
                set point [odb::new_Point $x $y]
                $transform apply $point
                odb::dbSBox_create $wire [$tech findVia $name] [$point getX] [$point getY] $type
            }
        }

        # a pin outside the straps is added as metal
        foreach pin [expr {[dict exists $pins $grid_net] ? [dict get $pins $grid_net] : {}}] {
            lassign $pin layer xmin ymin xmax ymax
            if {$leave_out eq [list $prefix $layer]} {
                continue
            }
            lassign [transformed $transform $xmin $ymin $xmax $ymax] left bottom right top
            set covered 0
            foreach strap [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
                lassign $strap x0 y0 x1 y1
                if {$x0 <= $left && $y0 <= $bottom && $x1 >= $right && $y1 >= $top} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                odb::dbSBox_create $wire [$tech findLayer $layer] $left $bottom $right $top STRIPE
                puts "combined: $prefix pin of $grid_net on $layer added as metal"
            }
        }
    }

    # loads: every cell and macro that draws power
    set count 0
    dict for {name power} $partition_watts {
        lassign [dict get $cells $name] grid_name master_name cell_orient xmin ymin xmax ymax supply_pins
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail "the top's libraries lack $master_name of $name"
        }
        set copy_name "$prefix/$grid_name"
        set copy [odb::dbInst_create $block $master $copy_name]
        if {$copy eq "NULL"} {
            fail "cannot create $copy_name"
        }
        lassign [transformed $transform $xmin $ymin $xmax $ymax] left bottom right top
        $copy setOrient [combine $orient $cell_orient]
        $copy setLocation $left $bottom
        $copy setPlacementStatus FIRM
        set placed [$copy getBBox]
        if {"[$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]" ne "$left $bottom $right $top"} {
            fail "$copy_name lands at [$placed xMin] [$placed yMin], not $left $bottom"
        }
        foreach {pin grid_net} $supply_pins {
            [$copy findITerm $pin] connect [dict get $top_nets $grid_net]
        }
        dict set watts "$prefix/$name" $power
        incr count
    }
    puts "combined: $prefix $count loads copied"
}

if {$leave_out ne "" && $left_out == 0} {
    fail "nothing matches LEAVE_OUT $::env(LEAVE_OUT)"
}
if {$left_out > 0} {
    puts "combined: $left_out shapes and vias left out"
}

# the partitions' own instances would count their current twice
foreach partition $partitions {
    odb::dbInst_destroy $partition
}

# top loads, named as in the power report
set top_names {}
foreach inst [$block getInsts] {
    dict set top_names [string map {\\ {}} [$inst getName]] 1
}
foreach {name power} $top_watts {
    if {[dict exists $copies $name]} {
        puts "combined: the top's [format %.3f [expr {$power * 1e3}]] mW for $name is left for its cells"
        continue
    }
    if {![dict exists $top_names $name]} {
        fail "top power report names $name, which the top database lacks"
    }
    dict set watts $name $power
}

# supplies and loads
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(SUPPLY)
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}
dict for {name power} $watts {
    set_pdnsim_inst_power -inst $name -power $power
}

# a record of copies and loads, for the driver's checks
set dbu [$block getDbUnitsPerMicron]
set fed {}
set stream [open $work/copies.tsv w]
dict for {prefix box} $copies {
    puts $stream [join [list $prefix {*}[lmap value $box {expr {$value / double($dbu)}}]] \t]
}
close $stream
foreach net_name $::env(NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "the top has no net $net_name"
    }
    set taps {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend taps "[[$box getTechLayer] getName] ([expr {[$box xCenter] / double($dbu)}], [expr {[$box yCenter] / double($dbu)}])"
            }
        }
    }
    if {$taps eq ""} {
        fail "$net_name has no supply pin in the top"
    }
    puts "combined: [llength $taps] taps on $net_name: [join $taps {, }]"
    set stream [open $work/$net_name.loads.tsv w]
    set seen {}
    foreach iterm [$net getITerms] {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        if {[dict exists $watts $name] && ![dict exists $seen $name]} {
            dict set seen $name 1
            dict set fed [$net getSigType] $name 1
            puts $stream "$name\t[dict get $watts $name]"
        }
    }
    close $stream
}
foreach name [dict keys $watts] {
    if {![dict exists $fed POWER $name] || ![dict exists $fed GROUND $name]} {
        fail "$name draws power but lacks a supply or a ground on the nets analysed"
    }
}
set stream [open $work/macros.txt w]
foreach master [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
    puts $stream $master
}
close $stream

write_def $::env(WRITE_DEF)

# taps are the top's own supply pins, so the sources need no setting
foreach net_name $::env(NETS) {
    puts "combined: analysing $net_name"
    analyze_power_grid -net $net_name -voltage_file $work/$net_name.voltage.csv
    if {[info commands psm::clear_solvers] ne ""} {
        psm::clear_solvers
    }
}
puts "combined: done"
