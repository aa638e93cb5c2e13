read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc judge {item ok detail} {
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

# targets of the floorplan and scan plan
set target_utilization 46.0
set utilization_tolerance 1.0
set target_channel $::env(MACRO_CHANNEL)
set target_column_channel $::env(COLUMN_CHANNEL)
set channel_grid_slack 6.9
set record_channel 60.0
set core_clearance 60.0
set tile_array_x $::env(TILE_ARRAY_X)
set scan_chains 16
set signal_layers {met1 met5}
set grid_layers {met1 met4 met5}

# objects by query
set macros {}
set tiles {}
set records {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
            dict set tiles $tile $inst
        } elseif {[regexp {u_record_buffer\.u_ram_(low|high)} [$inst getName] -> half]} {
            dict set records $half $inst
        }
    } else {
        lappend cells $inst
    }
}
judge macros [expr {[dict size $tiles] == 8 && [dict size $records] == 2 && [llength $macros] == 10}] \
    "[dict size $tiles] tile and [dict size $records] record macros of [llength $macros]"
if {[dict size $tiles] != 8 || [dict size $records] != 2} {
    error "macros not found, nothing more can be judged"
}

# utilization at global placement
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f x %.0f um), target %.0f%% +- %.1f" \
        $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]] $target_utilization $utilization_tolerance]
judge placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells unplaced"

# macro legality, grid, clearance and orientation
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    judge core/$name $inside "inside the core"
    set overlaps {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlaps [$other getName]
        }
    }
    judge overlap/$name [expr {[llength $overlaps] == 0}] "overlaps [llength $overlaps] macros $overlaps"
    set clearance [um [tcl::mathfunc::min [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
        [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]]
    judge clearance/$name [expr {$clearance >= $core_clearance}] [format "%.1f um to the core edge" $clearance]
    set grid [$tech getManufacturingGrid]
    set top [um [$box yMax]]
    set above [expr {fmod($top - 0.8, 6.9)}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && ($above < 0.005 || $above > 6.895)}]
    judge grid/$name $on_grid [format "origin (%.3f, %.3f), top edge %.3f um" [um [$box xMin]] [um [$box yMin]] $top]
    judge rotation/$name [expr {[$inst getOrient] in {R0 MX MY R180}}] [$inst getOrient]
}

proc pin_center {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            set box [$iterm getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "pin $name not found on [$inst getName]"
}

# tile array: site 0 at the north, even banks west, channels between rows and columns
set west_urx {}
set east_llx {}
foreach tile [lsort -integer [dict keys $tiles]] {
    set box [[dict get $tiles $tile] getBBox]
    dict set tile_box $tile $box
}
set order_ok 1
for {set site 0} {$site < 4} {incr site} {
    set west [dict get $tile_box [expr {2 * $site}]]
    set east [dict get $tile_box [expr {2 * $site + 1}]]
    if {[$west xMax] > [$east xMin] || [$west yMin] != [$east yMin]} {
        set order_ok 0
    }
    if {$site > 0 && [$west yMax] > [[dict get $tile_box [expr {2 * $site - 2}]] yMin]} {
        set order_ok 0
    }
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    judge channel/column/site$site [expr {$width >= $target_column_channel && $width <= $target_column_channel + $channel_grid_slack}] \
        [format "%.1f um" $width]
    if {$site < 3} {
        foreach column {0 1} {
            set upper [dict get $tile_box [expr {2 * $site + $column}]]
            set lower [dict get $tile_box [expr {2 * $site + 2 + $column}]]
            set width [um [expr {[$upper yMin] - [$lower yMax]}]]
            judge channel/row/site$site-[expr {$site + 1}]/column$column \
                [expr {$width >= $target_channel && $width <= $target_channel + $channel_grid_slack}] [format "%.1f um" $width]
        }
    }
}
judge tile_order $order_ok "site 0 north, even tiles in the west column"
set array_llx [um [[dict get $tile_box 0] xMin]]
judge tile_array_x [expr {abs($array_llx - $tile_array_x) < 1.0}] [format "west edge at %.2f um" $array_llx]

# port 1 of every tile faces the column channel, where the clock trunk runs
set channel_llx [[dict get $tile_box 0] xMax]
set channel_urx [[dict get $tile_box 1] xMin]
set channel_center [expr {($channel_llx + $channel_urx) / 2}]
dict for {tile inst} $tiles {
    lassign [pin_center $inst clk1] clk1_x clk1_y
    lassign [pin_center $inst clk0] clk0_x clk0_y
    judge orientation/tile$tile [expr {abs($clk1_x - $channel_center) < abs($clk0_x - $channel_center)}] \
        "[$inst getOrient], clk1 [format %.0f [um [expr {abs($clk1_x - $channel_center)}]]] um from the column channel"
}

# record macros: port 0 west toward the arbiter, port 1 east toward the drain pipeline,
# read data facing the channel between them
set low [dict get $records low]
set high [dict get $records high]
set low_box [$low getBBox]
set high_box [$high getBBox]
set width [um [expr {[$high_box yMin] - [$low_box yMax]}]]
judge channel/record [expr {$width >= $record_channel}] [format "%.1f um" $width]
judge record_band [expr {[$low_box xMin] > [[dict get $tile_box 1] xMax] && [$low_box xMin] == [$high_box xMin]}] \
    "stacked east of the tile array"
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set stack_middle [expr {([$low_box yMin] + [$high_box yMax]) / 2}]
judge record_height [expr {abs([um [expr {$stack_middle - $middle}]]) < 60}] \
    [format "stack centre %.0f um from mid-height" [um [expr {$stack_middle - $middle}]]]
foreach inst [list $low $high] {
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [pin_center $inst csb0] port0_x port0_y
    lassign [pin_center $inst csb1] port1_x port1_y
    lassign [pin_center $inst {dout1[0]}] dout_x dout_y
    set facing [expr {$inst eq $low ? $dout_y > $center_y : $dout_y < $center_y}]
    judge orientation/[$inst getName] [expr {$port0_x < $center_x && $port1_x > $center_x && $facing}] [$inst getOrient]
}
judge record_mirror [expr {[$low getOrient] ne [$high getOrient]}] "[$low getOrient] and [$high getOrient]"

# keep-outs: soft blockages at every channel mouth, no row under a macro or its halo
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
proc covered {x1 y1 x2 y2} {
    foreach box $::soft {
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set mouths {}
set top_row [dict get $tile_box 0]
set bottom_row [dict get $tile_box 6]
lappend mouths column/north [list $channel_llx [expr {[$top_row yMax] - 1000}] $channel_urx [$top_row yMax]]
lappend mouths column/south [list $channel_llx [$bottom_row yMin] $channel_urx [expr {[$bottom_row yMin] + 1000}]]
for {set site 0} {$site < 3} {incr site} {
    set upper [dict get $tile_box [expr {2 * $site}]]
    set lower [dict get $tile_box [expr {2 * $site + 2}]]
    set east [dict get $tile_box [expr {2 * $site + 1}]]
    lappend mouths row$site/west [list [$upper xMin] [$lower yMax] [expr {[$upper xMin] + 1000}] [$upper yMin]]
    lappend mouths row$site/east [list [expr {[$east xMax] - 1000}] [$lower yMax] [$east xMax] [$upper yMin]]
}
lappend mouths record/west [list [$low_box xMin] [$low_box yMax] [expr {[$low_box xMin] + 1000}] [$high_box yMin]]
lappend mouths record/east [list [expr {[$low_box xMax] - 1000}] [$low_box yMax] [$low_box xMax] [$high_box yMin]]
foreach {mouth box} $mouths {
    judge blockage/$mouth [covered {*}$box] "soft blockage at the mouth"
}
set closest ""
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $macros {
        set box [$inst getBBox]
        set gap_x [tcl::mathfunc::max [expr {[$box xMin] - [$row_box xMax]}] [expr {[$row_box xMin] - [$box xMax]}]]
        set gap_y [tcl::mathfunc::max [expr {[$box yMin] - [$row_box yMax]}] [expr {[$row_box yMin] - [$box yMax]}]]
        set gap [tcl::mathfunc::max $gap_x $gap_y]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
    }
}
judge halo [expr {[um $closest] >= $::env(MACRO_HALO) - 0.5}] \
    [format "rows keep %.2f um from the macros, halo setting %s um" [um $closest] $::env(MACRO_HALO)]
# Global placement stops at 10% overflow, so a few cells still straddle macro edges until they
# are legalized. More than 1% of the cells over a macro means the keep-outs do not hold.
set inside 0
set logic 0
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr logic
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            incr inside
            break
        }
    }
}
judge keepout [expr {$inside <= 0.01 * $logic}] "$inside of $logic cells over a macro before legalization"

# every supply pin on a supply net
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supply [expr {[llength $floating] == 0}] "[llength $floating] supply pins unconnected [lrange $floating 0 9]"

# pin sides by port group
set column_x1 [um $channel_llx]
set column_x2 [um $channel_urx]
set drain_y1 [um [$low_box yMin]]
set drain_y2 [um [$high_box yMax]]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend misplaced "$name has [llength $pins] pins"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set layer [[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer]
    if {[$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > 5} {
        lappend misplaced "$name on [$layer getName]"
    }
    incr counted
    if {[regexp {^cmp_(valid\[(\d+)\]|data\[(\d+)\])$} $name -> _ valid_site bit]} {
        set site [expr {$valid_site ne "" ? $valid_site : $bit / 64}]
        set row [dict get $tile_box [expr {2 * $site}]]
        set ok [expr {$side eq "west" && $y >= [um [$row yMin]] && $y <= [um [$row yMax]]}]
    } elseif {[string match pg_* $name]} {
        set ok [expr {$side eq "north"}]
    } elseif {$name in {clk_pat rst_pat_n}} {
        set ok [expr {$side eq "north" && $x > $column_x1 && $x < $column_x2}]
    } elseif {[string match drain_* $name] || $name in {clk_drain rst_drain_n}} {
        set ok [expr {$side eq "east" && $y >= $drain_y1 && $y <= $drain_y2}]
    } elseif {[string match ahb_* $name] || [string match scan_* $name] || $name in {hclk hresetn test_mode}} {
        set ok [expr {$side eq "south"}]
    } else {
        set ok 0
    }
    if {!$ok} {
        lappend misplaced "$name ($side at [format %.1f $x], [format %.1f $y])"
    }
}
judge pins [expr {[llength $misplaced] == 0 && $counted > 0}] \
    "$counted signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 9]"

# scan: every flop a scan flop apart from the spares, chain count, balance once stitched
# Spare flops stay outside the chains, so a register made from one is not scanned.
set plain 0
set spare_flops 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
        if {[string match sky130_fd_sc_hd__sdf* $master]} {
            lappend scan_flops $inst
        } elseif {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr plain
        }
    }
}
judge scan_flops [expr {$plain == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, $plain plain, $spare_flops spare flops outside the chains"
judge scan_chains [expr {$::env(SCAN_CHAINS) == $scan_chains}] "$::env(SCAN_CHAINS) chains in the settings"
set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    puts "NOTE chain_balance: chains are not stitched yet, so balance is not judged"
} elseif {$stitched != [llength $scan_flops]} {
    judge chain_balance 0 "$stitched of [llength $scan_flops] scan inputs connected"
} else {
    # Walk back from every scan data pin, through lockup latches and buffers, to the flop or
    # scan_in port that feeds it. Chains are then followed forward from their scan_in ports.
    set next {}
    set heads {}
    set broken 0
    foreach inst $scan_flops {
        set net [[$inst findITerm SCD] getNet]
        set source ""
        for {set step 0} {$step < 4 && $source eq ""} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq ""} {
                foreach bterm [$net getBTerms] {
                    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                        set source port$chain
                    }
                }
                break
            }
            set from [$driver getInst]
            if {[string match sky130_fd_sc_hd__sdf* [[$from getMaster] getName]]} {
                set source $from
            } else {
                set input [$from findITerm D]
                if {$input eq "NULL"} {
                    set input [$from findITerm A]
                }
                if {$input eq "NULL"} {
                    break
                }
                set net [$input getNet]
            }
        }
        if {$source eq "" || [dict exists $next $source]} {
            incr broken
        } else {
            dict set next $source $inst
        }
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length 0
        set flop port$chain
        while {[dict exists $next $flop] && $length <= [llength $scan_flops]} {
            set flop [dict get $next $flop]
            incr length
        }
        lappend lengths $length
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set total [tcl::mathop::+ {*}$lengths]
    judge chain_balance [expr {$broken == 0 && $longest - $shortest <= 1 && $total == [llength $scan_flops]}] \
        "chain lengths $lengths, $total of [llength $scan_flops] flops on chains, $broken scan inputs not traced"
}

# routing layers: signals on met1 to met5, supply straps on met4 and met5 over met1 rails
judge signal_layers [expr {"$::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)" eq $signal_layers}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) in the settings"
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    set shapes [lsort [dict keys $layers]]
    set wrong {}
    foreach layer $shapes {
        if {$layer ni $grid_layers} {
            lappend wrong $layer
        }
    }
    set pins {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr pins [[$box getTechLayer] getName]
            }
        }
    }
    judge grid/$net_name [expr {"met4" in $shapes && "met5" in $shapes && [llength $wrong] == 0}] "straps on $shapes"
    judge feed/$net_name [expr {[lsort [dict keys $pins]] eq {met4 met5}}] "block pins $pins"
}

puts "floorplan check: $failures failed"
if {$failures} {
    error "floorplan check failed"
}
