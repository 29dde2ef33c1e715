read_db $::env(PARTITION_DB)
set block [ord::get_db_block]
set out [open $::env(GRID_FILE) w]

# supply nets
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies $net
        puts $out [list net [$net getName] [$net getSigType]]
    }
}
if {$supplies eq ""} {
    puts "Error: the partition database has no supply net"
    exit 1
}

# generated vias
foreach via [$block getVias] {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        puts $out [list via [$via getName] params [list \
            [[$params getBottomLayer] getName] [[$params getCutLayer] getName] [[$params getTopLayer] getName] \
            [$params getXCutSize] [$params getYCutSize] [$params getXCutSpacing] [$params getYCutSpacing] \
            [$params getNumCutRows] [$params getNumCutCols] \
            [$params getXBottomEnclosure] [$params getYBottomEnclosure] [$params getXTopEnclosure] [$params getYTopEnclosure] \
            [$params getXOrigin] [$params getYOrigin] \
            [$params getXBottomOffset] [$params getYBottomOffset] [$params getXTopOffset] [$params getYTopOffset]]]
    } else {
        set boxes {}
        foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts $out [list via [$via getName] boxes $boxes]
    }
}

# special wiring, vias by name
set counts {}
foreach net $supplies {
    set name [$net getName]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set shape [$box getWireShapeType]
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set kind techvia
                    set via [$box getTechVia]
                } else {
                    set kind via_at
                }
                lassign [$box getViaXY] x y
                puts $out [list $kind $name [$via getName] $x $y $shape]
                dict incr counts "$name $kind"
            } else {
                puts $out [list box $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape]
                dict incr counts "$name box"
            }
        }
    }

    # pins are metal as well, but usually lie on a strap already
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [list pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr counts "$name pin"
            }
        }
    }
}

# placed instances and their supply pins
set placed 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set supply_pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend supply_pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    set box [$inst getBBox]
    puts $out [list inst [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $supply_pins]
    incr placed
}
close $out

dict for {key count} $counts {
    puts "partition grid: $key $count"
}
puts "partition grid: $placed placed instances"
