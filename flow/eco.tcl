set build $::env(FLU_BUILD)
set mode $::env(ECO_MODE)

source flow/corners.tcl
read_db $build/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
source flow/net_names.tcl
if {$renamed > 0} {
    write_db $build/$::env(ECO_INPUT)_named.odb
    set input $build/$::env(ECO_INPUT)_named.odb
} else {
    set input $build/$::env(ECO_INPUT).odb
}

# With ECO_REPAIR at 0 the stage only renames, and the routed database goes on as it is.
if {!$::env(ECO_REPAIR)} {
    puts "ECO repair is off"
    close [open $build/reports/hold_cells_eco_$mode.txt w]
    write_db $build/$::env(ECO_OUTPUT).odb
    exit
}

# parasitics from the routed layout, slow rules at ss and fast rules at ff
set spef $build/reports/eco_$mode
exec env EXTRACT_ODB=$input EXTRACT_CORNERS=[list ss max ff min] EXTRACT_PREFIX=$spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
    read_spef -corner $corner ${spef}_$corner.spef
}

# One session for each mode, as sign-off times them. Only hold is repaired in the shift mode.
set ::clock_tree_built 1
read_sdc $::env([dict get {func FUNC_SDC shift SHIFT_SDC} $mode])
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
    # Repair sees scan_en and test_mode free, as placement does, so that the scan paths between
    # registers of one clock get hold repair too; the sign-off modes hold them.
    unset_case_analysis [get_ports {scan_en test_mode}]
}
# wire parasitics for the new and changed nets, which the extracted files don't cover
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/route_layers.tcl
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *u_sram/clk*]

set setup [expr {$mode eq "func" ? [sta::worst_slack_cmd max] : 0.0}]
set hold [sta::worst_slack_cmd min]
puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode [expr {1e9 * $setup}] [expr {1e9 * $hold}]]
if {$setup >= 0 && $hold >= 0} {
    puts "nothing to repair"
    close [open $build/reports/hold_cells_eco_$mode.txt w]
    file copy -force $input $build/$::env(ECO_OUTPUT).odb
    exit
}

# Detailed route of the changed nets. When the router stops on a pin without an access point
# (DRT-1231), the wires of that pin's net are removed too and the route runs again.
proc route_changed {report} {
    for {set try 0} {$try < 6} {incr try} {
        if {![catch {tee -variable output [list detailed_route -output_drc $report \
                -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]} error]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
            error $error
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "DRT-1231 names $pin, which is not in the database"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            puts "DRT-1231 on $pin: the wires of [$net getName] are routed again"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "the detailed route still stops on pins without access points"
}

# snapshot of places and connections
proc connections {} {
    set found {}
    foreach net [$::block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::places $name] &&
        [dict get $::places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}
set before [connections]

# repair on the routed parasitics
# Cells that were there before keep their places; only new and resized cells move.
# The saved guides miss the diodes that antenna repair added after the detailed route, and
# repair builds its trees from the guides (RSZ-0074 on such a net), so the guides are made anew
# from the routed database first. The wires stay as they are.
global_route -allow_congestion
global_route -start_incremental
if {$mode eq "func"} {
    # Slew and capacitance first: the diodes that antenna repair added after the detailed route
    # load their nets, and a first sign-off run on the routed database found 1,232 pins over the
    # slew limit at ss and three SRAM outputs over their capacitance limit.
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Cells that neither moved nor changed size are locked, so that only new and resized cells move.
set record [open $build/reports/hold_cells_eco_$mode.txt w]
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
    } elseif {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
close $record
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed, moved or were resized are removed and routed again,
# and so are the wires of the cells beside them in their row: the first ECO's detailed route
# stopped with DRT-1231 on a pin next to a resized cell, whose old wire then had no access point.
set moved {}
set rows {}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    if {![unchanged $inst]} {
        dict set moved [$inst getName] 1
    }
}
set neighbours 0
foreach name [dict keys $moved] {
    set box [[$block findInst $name] getBBox]
    if {![dict exists $rows [$box yMin]]} {
        continue
    }
    foreach entry [dict get $rows [$box yMin]] {
        lassign $entry x_min x_max other
        if {$x_max >= [$box xMin] - $margin && $x_min <= [$box xMax] + $margin && ![dict exists $moved $other]} {
            dict set moved $other 1
            incr neighbours
        }
    }
}
puts "cells beside changed cells whose nets are routed again: $neighbours"
set after [connections]
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets routed again: $rerouted"
global_route -end_incremental -allow_congestion
global_connect
route_changed $build/reports/eco_${mode}_drc.rpt
set round 0
while {[check_antennas -report_file $build/reports/eco_${mode}_antennas.txt] && $round < 3} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -allow_congestion
    global_connect
    route_changed $build/reports/eco_${mode}_drc.rpt
    incr round
}

write_db $build/$::env(ECO_OUTPUT).odb
