read_db $::env(SPARE_LIST_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {300.0 * $dbu}]
set failures 0

proc judge {item passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $message"
    if {!$passed} {
        incr ::failures
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port of a clock pin and the tree cells on the way, nearest first
proc clock_path {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $cells]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend cells [$inst getName]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(inv|buf)|__clkdlybuf|__dlygate} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list none $cells]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# zones from the macros
set tiles {}
set records {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {g_tile} [$inst getName]]} {
            lappend tiles [$inst getBBox]
        } else {
            lappend records [$inst getBBox]
        }
    }
}
if {[llength $tiles] != 8 || [llength $records] != 2} {
    error "[llength $tiles] tile and [llength $records] record macros, 8 and 2 expected"
}
set tile_x_min [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
set tile_x_max [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
set tile_y_min [tcl::mathfunc::min {*}[lmap box $tiles {$box yMin}]]
set tile_y_max [tcl::mathfunc::max {*}[lmap box $tiles {$box yMax}]]
set record_x_min [tcl::mathfunc::min {*}[lmap box $records {$box xMin}]]
set west_column_end [tcl::mathfunc::min {*}[lmap box $tiles {$box xMax}]]
set east_column_start [tcl::mathfunc::max {*}[lmap box $tiles {$box xMin}]]

proc zone {x y} {
    if {$y < $::tile_y_min} {
        return south_band
    } elseif {$y > $::tile_y_max} {
        return north_strip
    } elseif {$x < $::tile_x_min} {
        return west_band
    } elseif {$x >= $::record_x_min} {
        return east_strip
    } elseif {$x > $::tile_x_max} {
        return record_band
    } elseif {$x > $::west_column_end && $x < $::east_column_start} {
        return column_channel
    }
    return row_channel
}

# spare cells and registers
set spares {}
set spare_flops {}
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set clock_pin [$inst findITerm CLK]
    if {[string match spare_* $name]} {
        lappend spares $inst
        if {$clock_pin ne "NULL"} {
            lappend spare_flops $inst
        }
    } elseif {[regexp {__(sdf|df|sedf|edf)} $cell]} {
        lappend registers $inst
    }
}
set spares [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares]

set listing [open $::env(SPARE_LIST_OUT) w]
set by_zone {}
set kinds {}
foreach inst $spares {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    lassign [center $inst] x y
    set clock -
    if {[$inst findITerm CLK] ne "NULL"} {
        set clock [lindex [clock_path [$inst findITerm CLK]] 0]
    }
    set place [zone $x $y]
    set location [$inst getLocation]
    puts $listing [format "%-32s %-30s %10.3f %10.3f %-3s %-6s %-14s %s" $name $cell \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] \
        [$inst getOrient] [$inst getPlacementStatus] $place $clock]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
    set kind [expr {[string match spare_fill_* $name] ? "filler diode" : [string match *__diode* $cell] ? "group diode" :
        [string match *__dlygate* $cell] ? "delay cell" : [$inst findITerm CLK] ne "NULL" ? "flop" : "other"}]
    dict incr kinds "$place $kind"
    dict set by_zone $place [expr {[dict exists $by_zone $place] ? [dict get $by_zone $place] + $area : $area}]
}
close $listing

puts "spare cells by zone: count of each kind and area"
foreach place [lsort [dict keys $by_zone]] {
    set counts {}
    foreach kind {flop {delay cell} {group diode} {filler diode} other} {
        lappend counts [expr {[dict exists $kinds "$place $kind"] ? [dict get $kinds "$place $kind"] : 0}]
    }
    puts [format "  %-14s flops %3d  delay cells %3d  group diodes %3d  filler diodes %5d  other %4d  %8.1f um2" \
        $place {*}$counts [dict get $by_zone $place]]
}

# every spare held in place, every spare flop clocked
set moved {}
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} && ![string match spare_fill_* [$inst getName]]} {
        lappend moved [$inst getName]
    }
}
judge fixed [expr {[llength $spares] > 0 && [llength $moved] == 0}] \
    "[llength $spares] spare cells, [llength $moved] not fixed [lrange $moved 0 4]"

set unclocked {}
set flops_of {}
foreach inst $spare_flops {
    set clock [lindex [clock_path [$inst findITerm CLK]] 0]
    if {$clock eq "none"} {
        lappend unclocked [$inst getName]
    } else {
        dict lappend flops_of $clock [center $inst]
    }
}
judge clocked [expr {[llength $spare_flops] > 0 && [llength $unclocked] == 0}] \
    "[llength $spare_flops] spare flops, [llength $unclocked] without a clock port [lrange $unclocked 0 4]"

# every register within reach of a spare flop of its domain
set far {}
set worst 0
foreach inst $registers {
    set clock [lindex [clock_path [$inst findITerm CLK]] 0]
    if {$clock eq "none"} {
        continue
    }
    lassign [center $inst] x y
    set nearest ""
    foreach point [expr {[dict exists $flops_of $clock] ? [dict get $flops_of $clock] : {}}] {
        set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    if {$nearest eq "" || $nearest > $reach} {
        lappend far "[$inst getName] ($clock)"
    } else {
        set worst [expr {max($worst, $nearest)}]
    }
}
judge reach [expr {[llength $registers] > 0 && [llength $far] == 0}] \
    [format "%d registers, %d further than 300 um from a spare flop of their clock, farthest covered %.1f um %s" \
        [llength $registers] [llength $far] [expr {$worst / double($dbu)}] [lrange $far 0 4]]

# tile leaves: the spare flop hangs below the leaf buffer of the macro clock pin
if {$::env(SPARE_LIST_LEAVES)} {
    set missing {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
            continue
        }
        foreach port {0 1} {
            set flop [$block findInst spare_tile${tile}_port${port}_flop]
            set macro_cells [lindex [clock_path [$inst findITerm clk$port]] 1]
            if {$flop eq "NULL" || ![llength $macro_cells]} {
                lappend missing "tile $tile port $port"
                continue
            }
            set leaf [lsearch -inline -regexp $macro_cells {_leaf[0-9]+$}]
            set flop_cells [lindex [clock_path [$flop findITerm CLK]] 1]
            if {$leaf eq "" || $leaf ni $flop_cells} {
                lappend missing "tile $tile port $port"
            }
        }
    }
    judge leaves [expr {[llength $missing] == 0}] \
        "[llength $missing] of 16 tile clock pins without a spare flop behind their leaf buffer [lrange $missing 0 4]"
}

puts "spare listing: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
    exit 1
}
