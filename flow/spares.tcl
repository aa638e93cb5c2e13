set build $::env(FLU_BUILD)
read_db $build/4_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set grid [expr {$::env(SPARE_GRID) * $dbu}]

proc master {name} {
    set found [$::db findMaster sky130_fd_sc_hd__$name]
    if {$found eq "NULL"} {
        error "no cell sky130_fd_sc_hd__$name"
    }
    return $found
}

proc is_register {master} {
    return [regexp {__(sdf|df|sedf|edf|dlx|dlr)} [$master getName]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port of a register, back through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(inv|buf)|__clkdlybuf} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "[[$iterm getInst] getName] reaches no clock port"
}

# registers by clock domain, at their global placement
set registers {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {![is_register $cell]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm GATE_N]
    }
    if {$clock_pin eq "NULL"} {
        error "[$inst getName] has no clock pin"
    }
    set box [$inst getBBox]
    dict lappend registers [clock_port $clock_pin] \
        [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free sites
# Rows are cut round the macros, so only taps, soft blockages and spare cells already placed
# take sites here; the design's own cells are legalized round the spares afterwards.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {LOCKED FIXED FIRM} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {y row_segments} $segments {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
}

# The nearest free span to a point, within ten rows up or down; ties go to the lower row and
# then to the western span.
proc find_site {width x y} {
    set best ""
    set reach [expr {10 * $::row_height}]
    foreach row_y [lsort -integer [dict keys $::segments]] {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set row_segments [lsort -integer -index 0 [dict get $::segments $row_y]]
        set used [expr {[dict exists $::taken $row_y] ? [lsort -integer -index 0 [dict get $::taken $row_y]] : {}}]
        foreach segment $row_segments {
            lassign $segment start end orient
            set gap_start $start
            foreach span [concat $used [list [list $end $end]]] {
                lassign $span used_start used_end
                set gap_end [expr {min($used_start, $end)}]
                if {$gap_end - $gap_start >= $width} {
                    set wanted [expr {min(max($x - $width / 2, $gap_start), $gap_end - $width)}]
                    set site_x [expr {$start + (($wanted - $start) / $::site_width) * $::site_width}]
                    if {$site_x < $gap_start} {
                        incr site_x $::site_width
                    }
                    if {$site_x + $width <= $gap_end} {
                        set cost [expr {abs($site_x + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y)}]
                        set candidate [list $cost $row_y $site_x $orient]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best $candidate
                        }
                    }
                }
                set gap_start [expr {max($gap_start, $used_end)}]
            }
        }
    }
    if {$best eq ""} {
        error "no free site for a spare cell near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
    }
    return [lrange $best 1 end]
}

# A tie cell keeps a free site on each side, as the placement padding does for the design's.
proc place_spare {name cell x y} {
    set inst [odb::dbInst_create $::block [master $cell] $name]
    set width [[$inst getMaster] getWidth]
    set pad [expr {$cell eq "conb_1" ? $::site_width : 0}]
    lassign [find_site [expr {$width + 2 * $pad}] $x $y] row_y site_x orient
    $inst setOrient $orient
    $inst setLocation [expr {$site_x + $pad}] $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $row_y [list $site_x [expr {$site_x + $width + 2 * $pad}]]
    return $inst
}

proc tie {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# group contents
# Two flops with their data and reset tied low hold 0 from power-up, so no spare output toggles.
set group_cells {
    conb_1 tie
    dfrtp_1 flop_a dfrtp_1 flop_b
    nand2_1 nand_a nand2_1 nand_b nor2_1 nor_a nor2_1 nor_b
    inv_2 inverter_a inv_2 inverter_b mux2_1 mux xor2_1 xor a21oi_1 aoi o21ai_1 oai buf_8 buffer
    dlygate4sd3_1 delay_a dlygate4sd3_1 delay_b
    diode_2 diode_a diode_2 diode_b
}

proc add_group {name clock x y} {
    set low [odb::dbNet_create $::block ${name}_low]
    $low setSigType SIGNAL
    foreach {cell role} $::group_cells {
        set inst [place_spare ${name}_$role $cell $x $y]
        if {$cell eq "conb_1"} {
            tie $inst LO $low
            continue
        }
        foreach mterm [[$inst getMaster] getMTerms] {
            set pin [$mterm getName]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT" || $cell eq "diode_2"} {
                continue
            }
            if {$pin eq "CLK"} {
                tie $inst CLK [[$::block findBTerm $clock] getNet]
            } else {
                tie $inst $pin $low
            }
        }
        if {$cell ne "dfrtp_1"} {
            lappend ::untouched $inst
        }
    }
    lappend ::untouched $low
}

# group sites
# For each domain, the registers nearest the centers of the grid squares that hold its
# registers are candidate sites, and sites are chosen greedily by the number of registers
# still further than the reach from every chosen site, ties to the first in name order.
proc distance {a b} {
    return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

set sites {}
foreach clock [lsort [dict keys $registers]] {
    set members [lsort -index 0 [dict get $registers $clock]]
    set squares {}
    foreach register $members {
        lassign $register name x y
        dict lappend squares "[expr {$x / $grid}] [expr {$y / $grid}]" $register
    }
    set candidates {}
    foreach key [lsort -dictionary [dict keys $squares]] {
        set square [dict get $squares $key]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap register $square {lindex $register 1}]] / [llength $square]}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap register $square {lindex $register 2}]] / [llength $square]}]
        set nearest ""
        foreach register $square {
            set gap [distance $register [list {} $mean_x $mean_y]]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $register
                set nearest_gap $gap
            }
        }
        lappend candidates $nearest
    }
    set open [lmap register $members {lindex $register 0}]
    set position {}
    foreach register $members {
        dict set position [lindex $register 0] $register
    }
    while {[llength $open]} {
        set best ""
        set best_cover {}
        foreach candidate $candidates {
            set cover [lmap name $open {
                expr {[distance $candidate [dict get $position $name]] <= $reach ? $name : [continue]}
            }]
            if {[llength $cover] > [llength $best_cover]} {
                set best $candidate
                set best_cover $cover
            }
        }
        if {$best eq ""} {
            set best [dict get $position [lindex $open 0]]
            set best_cover [list [lindex $open 0]]
        }
        lappend sites [list $clock {*}[lrange $best 1 2]]
        set open [lmap name $open {expr {$name in $best_cover ? [continue] : $name}}]
    }
}

set untouched {}
set count 0
foreach site $sites {
    lassign $site clock x y
    add_group [format spare_%s_%02d $clock [incr count]] $clock $x $y
}

# tile leaf flops
set leaf_flops 0
# One flop beside each tile macro clock pin, pushed out of the macro by the reach of its halo;
# the tree puts it on the leaf of that pin.
foreach name [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]] {
    set inst [$block findInst $name]
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
        continue
    }
    set box [$inst getBBox]
    foreach port {0 1} {
        set clock_pin [$inst findITerm clk$port]
        lassign [$clock_pin getAvgXY] found x y
        set clock [clock_port $clock_pin]
        set margin [expr {$::env(SPARE_LEAF_OFFSET) * $dbu}]
        set edges [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap target_x target_y
        set name spare_tile${tile}_port${port}
        set low [odb::dbNet_create $block ${name}_low]
        set tie_cell [place_spare ${name}_tie conb_1 $target_x $target_y]
        tie $tie_cell LO $low
        set flop [place_spare ${name}_flop dfrtp_1 $target_x $target_y]
        incr leaf_flops
        tie $flop D $low
        tie $flop RESET_B $low
        tie $flop CLK [[$block findBTerm $clock] getNet]
        lappend untouched $low
    }
}

# area of the spares against the design's own cells
set square [expr {$dbu * $dbu}]
set own 0.0
set spare 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isBlock] || [$cell getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[$cell getWidth] * [$cell getHeight] / double($square)}]
    if {[string match spare_* [$inst getName]]} {
        set spare [expr {$spare + $area}]
        incr spare_count
    } else {
        set own [expr {$own + $area}]
    }
}
set report [open $build/reports/spares_inserted.txt w]
puts $report [format "spare groups %d, tile leaf flops %d" [llength $sites] $leaf_flops]
foreach clock [lsort [dict keys $registers]] {
    puts $report [format "  %-10s %3d groups for %5d registers" $clock \
        [llength [lsearch -all -index 0 $sites $clock]] [llength [dict get $registers $clock]]]
}
puts $report [format "spare cells %d, %.0f um2, %.2f%% of the design's own cell area (%.0f um2)" \
    $spare_count $spare [expr {100.0 * $spare / $own}] $own]
close $report
puts [exec cat $build/reports/spares_inserted.txt]

# Dont-touch objects refuse new connections, so the supplies are connected first.
global_connect
foreach object $untouched {
    $object setDoNotTouch 1
}
write_db $build/4_spares.odb
