set build $::env(FLU_BUILD)
set mode $::env(ECO_MODE)
# The stage runs one session for each mode, and each session routes the nets that it changed
# before the next one times them. On the closure layout the shift session timed the functional
# session's unrouted nets on estimates, placed no hold buffer there (RSZ-0064), and sign-off then
# found 13 scan-data hold misses at ff; with each session routing its own changes a trial from
# the same routed database ended at +0.052 ns. ECO_FIRST=1 makes a session save the places and
# connections of its input, against which it finds what it changed.
set first $::env(ECO_FIRST)
set route $::env(ECO_ROUTE)

# The ECO times the typical corner as well as ss and ff. Sign-off and the hold report judge hold
# at tt too, and on the routed closure layout the scan-data paths between the site FIFOs that
# the shift session repaired to +0.052 ns at ff read -0.010 ns at tt: their capture clocks are
# later than their launch clocks by more at tt than at ff.
define_corners ss tt ff
foreach {corner lib} [list ss $::env(LIB_SS) tt $::env(LIB_TT) ff $::env(LIB_FF)] {
    read_liberty -corner $corner $lib
    # the SRAMs have a typical view only, used at every corner with the SDC's derate
    foreach sram $::env(SRAM_LIBS) {
        read_liberty -corner $corner $sram
    }
}
read_db $build/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
source flow/net_names.tcl
source flow/clip_edge_ends.tcl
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

# Detailed route of the changed nets. When the router stops on a pin without an access point
# (DRT-1231), the wires of that pin's net are removed too and the route runs again.
proc route_changed {report} {
    for {set try 0} {$try < 6} {incr try} {
        foreach end [extend_clip_edge_ends] {
            puts "cut wire end extended: $end"
        }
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

# Nets open in extraction, routed again before anything is timed
# The detailed route can leave a net whose connectivity check passes but which extraction finds
# open. On the closure layout clk_pat_trunk2_east_gate_net, a double-width clock trunk, was
# open in the routed database: the ECO timed its subtree without the trunk's wire, hold repair
# padded paths against that clock, the antenna stage then routed the net again, and 22 scan-data
# endpoints of the g_site[0] FIFO ended at ff with real hold violations (-0.054 ns). Each such
# net loses its non-default rule and is routed again here, and the result is checked once more.
proc open_nets {odb log} {
    exec env OPEN_NETS_ODB=$odb openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) \
        flow/open_nets.tcl > $log 2>@ stderr
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^open nets: (\d+)} $text -> count]} {
        error "no open-net count in $log"
    }
    set names [regexp -all -inline -line {^open net (\S+)$} $text]
    set found {}
    foreach {line name} $names {
        lappend found $name
    }
    if {[llength $found] != $count} {
        error "$log counts $count open nets and names [llength $found]"
    }
    return $found
}
set open [open_nets $input $build/logs/eco_open_nets_$mode.log]
puts "nets open in extraction before the ECO: [llength $open] $open"
if {[llength $open]} {
    global_route -allow_congestion
    global_route -start_incremental
    foreach name $open {
        set net [$block findNet $name]
        $net setNonDefaultRule NULL
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    global_connect
    route_changed $build/reports/eco_drc.rpt
    set input $build/$::env(ECO_INPUT)_reopened.odb
    write_db $input
    set still [open_nets $input $build/logs/eco_open_nets_${mode}_after.log]
    if {[llength $still]} {
        error "nets still open in extraction after their new route: $still"
    }
}
# The trunks keep the double-width wires that the route stage gave them, but no longer their
# rule, so that no later stage routes them again after hold repair: the antenna stage routes
# every net that still carries a rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# parasitics from the routed layout, slow rules at ss, nominal at tt and fast at ff
set spef $build/reports/eco_$mode
exec env EXTRACT_ODB=$input EXTRACT_CORNERS=[list ss max tt nom ff min] EXTRACT_PREFIX=$spef \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss tt ff} {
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


# Places and connections of the routed database. The first session saves them and the later
# ones read them back, so that the last session knows every cell and net that the stage changed.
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
proc placements {} {
    set found {}
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $found
}
set snapshot $build/reports/eco_snapshot.tcl
set session_places [placements]
if {$first} {
    set places $session_places
    set before [connections]
    set file [open $snapshot w]
    puts $file "# generated by flow/eco.tcl: places and connections of the routed database"
    puts $file [list set places $places]
    puts $file [list set before $before]
    close $file
} else {
    source $snapshot
}
proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::places $name] &&
        [dict get $::places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Clock leaves far ahead of their domain's mean.
# Release 1.1's first routed attempt missed clk_pat's skew limit (0.6 ns at ss) by 5 ps, from
# g_tile[0].u_tile.read_word_q[26] at 2.693 ns to a FIFO entry at 3.298 ns, with a mean of
# 3.178 ns: a leaf qualifies by its earliest register, and its cell is chosen by its latest.
# Sign-off holds the registers on port paths to within 0.6 ns of their mean arrival at every
# corner (3% of the hclk period, with macros in the block). The first routed layout had one hclk
# leaf buffer, driving only u_regs.error_first_q and error_second_q, 0.67 ns ahead of the mean
# at ss. Each leaf whose registers all arrive more than ECO_SKEW_EARLY ns ahead of the mean of
# their clock at the slow corner gets the cell, among its own, the smaller clock buffers and the
# delay buffers, that brings its registers nearest that mean while the slew at their clock pins
# stays within ECO_SKEW_SLEW ns at ss. A trial without that bound put single-drive delay buffers
# on FIFO leaves of five registers.
proc leaf_slew {pins} {
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $slew
}
proc delay_early_leaves {clocks early record} {
    set candidates {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2
        sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s18_2
        sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
        sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s50_2}
    set changed 0
    foreach clock $clocks {
        set leaves {}
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            set sum [expr {$sum + $arrival}]
            incr count
            set net [[sta::sta_to_db_pin $pin] getNet]
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                dict lappend leaves [[$driver getInst] getName] $pin
            }
        }
        if {!$count} {
            error "no registers on clock $clock"
        }
        set mean [expr {$sum / $count}]
        puts [format "%s: %d register clock pins, mean arrival %.3f ns at ss" $clock $count $mean]
        dict for {name pins} $leaves {
            set latest 0.0
            set earliest 1e9
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                set latest [expr {max($latest, $arrival)}]
                set earliest [expr {min($earliest, $arrival)}]
            }
            if {$earliest >= $mean - $early} {
                continue
            }
            set original [[[$::block findInst $name] getMaster] getName]
            # only a buffer leaf: a buffer in an inverter's place would turn the clock over
            if {![regexp {__(clkbuf|buf|clkdlybuf4s\d+)_\d+$} $original]} {
                set line [format "%s %s: %s, %d registers at %.3f ns against a mean of %.3f ns, not a buffer, left as it is" \
                    $clock $name $original [llength $pins] $latest $mean]
                puts $line
                puts $record $line
                continue
            }
            set best [list $original [expr {abs($latest - $mean)}] $latest]
            foreach master $candidates {
                replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
                set arrival 0.0
                foreach pin $pins {
                    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
                }
                if {abs($arrival - $mean) < [lindex $best 1] && [leaf_slew $pins] <= $::env(ECO_SKEW_SLEW)} {
                    set best [list $master [expr {abs($arrival - $mean)}] $arrival]
                }
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $best 0]] 0]
            set line [format "%s %s: %s to %s, %d registers from %.3f to %.3f ns against a mean of %.3f ns" \
                $clock $name $original [lindex $best 0] [llength $pins] $latest [lindex $best 2] $mean]
            puts $line
            puts $record $line
            if {[lindex $best 0] ne $original} {
                incr changed
            }
        }
    }
    return $changed
}

# Drivers of the pins over their slew limit on extracted parasitics
# Repair judges slew on placement estimates, which read low on routed nets that detour round a
# macro and on nets that antenna diodes load. Release 1.1's first routed attempt ended with 28
# pins over 0.75 ns at ss after the ECO (wire1312/A 0.845 ns); a trial of this stage with a 20%
# margin on repair_design changed 336 cells in its first round, whose new routes took 139
# antenna diodes, and its extraction then found 59 pins over the limit, 30 of them those diodes.
# Each round therefore starts from the extracted parasitics (the routed database's, then the last
# round's): the driver of every pin over its limit is resized to the next drive of its family at
# least twice as strong. Resizing keeps the net's wire, so its extracted parasitics still hold.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end -digits 4
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || [regexp {^max slew$} $line] || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
                || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            error "unparsed line in the slew report: $line"
        }
        dict set found $name 1
    }
    set count [sta::max_slew_violation_count]
    if {[dict size $found] != $count} {
        error "the slew report names [dict size $found] pins and the count is $count"
    }
    return [lsort [dict keys $found]]
}
proc stronger_cell {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells */${family}*] {
        set name [get_name $cell]
        if {[regexp "^[string map {. \\.} $family](\\d+)\$" $name -> size] && $size >= 2 * $drive
                && ($best eq "" || $size < [lindex $best 1])} {
            set best [list $name $size]
        }
    }
    return [lindex $best 0]
}
# A driver below drive 8 with a stronger cell of its family, not resized in an earlier round, is
# resized. Otherwise the wire dominates, or the family has no stronger cell (a222oi_1 on the same
# trial: 0.792 ns at its output; buf_12 and buf_16 drivers with long wires at 0.76 to 0.83 ns), and
# a buffer (ECO_SLEW_BUFFER) midway between the driver and the pins over the limit takes those
# pins; with only the driver's own pin over the limit, it takes every load of the net.
set ::slew_resized {}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc upsize_slew_drivers {round record} {
    set drivers {}
    foreach name [slew_violators] {
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![llength $object]} {
            error "the slew report names $name, which is neither a pin nor a port"
        }
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net]} {
            error "no net on $name"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts $record "round $round: $name on [get_full_name $net], driven by [llength $driver] cell pins, left as it is"
            continue
        }
        set inst [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $drivers $inst]} {
            dict set drivers $inst [list $driver {}]
        }
        if {[get_full_name $object] ne [get_full_name $driver] && [llength [get_pins -quiet $name]]} {
            dict set drivers $inst [list $driver [concat [lindex [dict get $drivers $inst] 1] [list $object]]]
        }
    }
    set resized 0
    set buffered 0
    set dbu [$::block getDbUnitsPerMicron]
    dict for {inst entry} $drivers {
        lassign $entry driver loads
        set iterm [sta::sta_to_db_pin $driver]
        set db_net [$iterm getNet]
        set net [$db_net getName]
        if {[$db_net getSigType] eq "CLOCK"} {
            puts $record "round $round: $inst drives the clock net $net, left as it is"
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        set stronger [stronger_cell $master]
        set drive 0
        regexp {_(\d+)$} $master -> drive
        if {$stronger ne "" && ![dict exists $::slew_resized $inst] && $drive < 8} {
            replace_cell [get_cells -of_objects $driver] [lindex [get_lib_cells */$stronger] 0]
            dict set ::slew_resized $inst 1
            puts $record "round $round: $inst on $net: $master to $stronger"
            incr resized
            continue
        }
        if {![llength $loads]} {
            set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
        }
        set pins {}
        set x 0.0
        set y 0.0
        foreach load $loads {
            set load_iterm [sta::sta_to_db_pin $load]
            lappend pins $load
            lassign [center [$load_iterm getInst]] load_x load_y
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        if {![llength $pins]} {
            puts $record "round $round: $inst ($master) on $net has no cell pin to take behind a buffer, left as it is"
            continue
        }
        lassign [center [$iterm getInst]] driver_x driver_y
        set location [list [expr {($driver_x + $x / [llength $pins]) / 2.0 / $dbu}] \
            [expr {($driver_y + $y / [llength $pins]) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell [lindex [get_lib_cells */$::env(ECO_SLEW_BUFFER)] 0] -load_pins $pins \
            -location $location -buffer_name eco_slew_buffer -net_name eco_slew_net
        puts $record [format "round %d: %s (%s) on %s: %s at (%.1f, %.1f) um before %d pins" $round $inst $master \
            $net $::env(ECO_SLEW_BUFFER) {*}$location [llength $pins]]
        incr buffered
    }
    puts "round $round: drivers of pins over their slew limit: [dict size $drivers], resized $resized, buffered $buffered"
    return [expr {$resized + $buffered}]
}

# repair rounds
# Each round repairs on the parasitics at hand, routes what it changed, extracts the result with
# the sign-off run's assumptions and times it again. On the release 1.0 layout the ECO judged
# +0.104 ns of setup on estimates for the nets that it had changed, and sign-off then read
# -0.478 ns on the same layout; a round that still misses after its own route starts another,
# up to ECO_ROUNDS.
set record [open $build/reports/hold_cells_eco_$mode.txt w]
set timing [open $build/reports/eco_timing_$mode.txt w]
set slew_record [open $build/reports/eco_slew_drivers_$mode.txt w]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {$round > 1} {
        set places [placements]
        set before [connections]
    }

    # The saved guides miss the diodes that antenna repair added after the detailed route, and
    # repair builds its trees from the guides (RSZ-0074 on such a net), so the guides are made
    # anew from the routed database first. The wires stay as they are.
    global_route -allow_congestion
    global_route -start_incremental
    # Nets that repair changes or adds get parasitics estimated from placement (Steiner trees and
    # the platform's wire RC); every other net keeps its extracted parasitics. repair_timing sets
    # the detailed-routing source on a routed database, which estimates nothing for a changed net
    # and builds buffer trees from global routes: the first pass's ECO then judged paths met that
    # sign-off found 0.698 ns short, and on the closure layout the trees missed pins (RSZ-0074 on
    # u_arbiter.write_valid, found route to 1 pins of 2). During repair the database therefore
    # reads as unrouted to repair_timing, which then keeps the placement source.
    if {$mode eq "func"} {
        upsize_slew_drivers $round $slew_record
    }
    ::est::set_parasitics_src placement
    rename design_is_routed flu_design_is_routed
    proc design_is_routed {args} {
        return 0
    }
    puts [format "%s round %d with the placement source set: worst setup slack %.3f ns, worst hold slack %.3f ns" \
        $mode $round [expr {$mode eq "func" ? 1e9 * [sta::worst_slack_cmd max] : 0.0}] \
        [expr {1e9 * [sta::worst_slack_cmd min]}]]
    if {$mode eq "func"} {
        if {$round == 1} {
            set file [open $build/reports/eco_clock_leaves.txt w]
            set delayed [delay_early_leaves $::env(ECO_SKEW_CLOCKS) $::env(ECO_SKEW_EARLY) $file]
            close $file
            puts "clock leaves delayed: $delayed"
        }
        # Slew and capacitance first: the diodes that antenna repair added after the detailed
        # route load their nets, and a first sign-off run on the routed database found 1,232 pins
        # over the slew limit at ss and three SRAM outputs over their capacitance limit. Repair
        # judges on estimates, which read low: with no margin, 28 pins of the first release 1.1
        # attempt were over 0.75 ns at ss after extraction, by up to 0.095 ns. A margin here made
        # repair change hundreds of cells on estimates (above); the pins that extraction finds over
        # the limit are resized at the start of each round instead, and repair keeps ECO_SLEW_MARGIN
        # and ECO_CAP_MARGIN.
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
    }
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
        -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    rename design_is_routed {}
    rename flu_design_is_routed design_is_routed
    puts [format "%s round %d after repair: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $round \
        [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

    # Cells that neither moved nor changed size since the round began are locked, so that only
    # new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        if {[unchanged $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Wires of every net whose pins changed, moved or were resized are removed, and so are the
    # wires of the signal nets of the cells beside them in their row: the first ECO's detailed
    # route stopped with DRT-1231 on a pin next to a resized cell, whose old wire then had no
    # access point. A clock net keeps its wires unless one of its own cells changed, since its
    # new route can take a detour that its latency then carries (the router names any pin that
    # it can't reach, and route_changed routes that net again).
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
                dict set moved $other beside
                incr neighbours
            }
        }
    }
    puts "round $round: cells changed: [expr {[dict size $moved] - $neighbours}], beside them: $neighbours"
    set after [connections]
    set unrouted 0
    set removed 0
    foreach net [$block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]}]
        if {!$changed} {
            set clock [expr {[$net getSigType] eq "CLOCK"}]
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {[dict exists $moved $inst_name] && !($clock && [dict get $moved $inst_name] eq "beside")} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            incr unrouted
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
    }
    puts "round $round: nets to route again: $unrouted, wires removed: $removed"
    global_route -end_incremental -allow_congestion
    global_connect
    if {!$route} {
        break
    }

    # Each round of antenna diodes needs another detailed route.
    route_changed $build/reports/eco_drc.rpt
    set antenna_round 0
    while {[check_antennas -report_file $build/reports/eco_antennas.txt] && $antenna_round < 3} {
        # as in the route stage: the global router inside antenna repair stopped with GRT-0183
        # next to trunks that kept their non-default rule
        foreach net [$block getNets] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
            }
        }
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -allow_congestion
        global_connect
        route_changed $build/reports/eco_drc.rpt
        incr antenna_round
    }

    # the round's result on its own extracted parasitics
    write_db $build/$::env(ECO_OUTPUT).odb
    exec env EXTRACT_ODB=$build/$::env(ECO_OUTPUT).odb EXTRACT_CORNERS=[list ss max tt nom ff min] \
        EXTRACT_PREFIX=${spef}_round$round \
        openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {ss tt ff} {
        read_spef -corner $corner ${spef}_round${round}_$corner.spef
    }
    set slews [sta::max_slew_violation_count]
    set capacitances [sta::max_capacitance_violation_count]
    set line [format "%s round %d extracted: %d pins over their slew limit, %d over their capacitance limit" \
        $mode $round $slews $capacitances]
    puts $line
    puts $timing $line
    set met [expr {$slews == 0 && $capacitances == 0}]
    foreach corner {ss tt ff} {
        set scene [sta::find_scene $corner]
        set corner_setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
        set corner_hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
        set line [format "%s round %d extracted at %s: worst setup slack %.3f ns, worst hold slack %.3f ns" \
            $mode $round $corner $corner_setup $corner_hold]
        puts $line
        puts $timing $line
        if {($mode eq "func" && $corner_setup < 0) || $corner_hold < 0} {
            set met 0
        }
    }
    if {$met} {
        break
    }
}
close $timing
close $slew_record

# the cells that this session added
foreach inst [$block getInsts] {
    if {![dict exists $session_places [$inst getName]]} {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $record

write_db $build/$::env(ECO_OUTPUT).odb
