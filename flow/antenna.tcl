set build $::env(FLU_BUILD)

read_db $build/8_eco.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/route_layers.tcl
source flow/clip_edge_ends.tcl
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]

# violating pins from the checker's report, as {net pin}, by name
proc violations {report} {
    set count [check_antennas -report_file $report]
    set found {}
    set net ""
    set pin ""
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                error "violation outside a net and pin in $report: $line"
            }
            if {[lsearch -exact $found [list $net $pin]] < 0} {
                lappend found [list $net $pin]
            }
        }
    }
    close $file
    if {$count > 0 && ![llength $found]} {
        error "check_antennas found $count violations, none read from $report"
    }
    return [lsort $found]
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

# extra diodes
# The router's antenna repair skips a net that already has a diode (GRT-0243), and the routed
# layout kept ten such nets over the rule: nine record SRAM data inputs on met4 and one mux
# input on met2. Each violating pin gets one more diode beside it in every round.
# The clock trunk nets, which carry a non-default rule, are routed anew as well. The ECO stage's
# route left clk_pat_root_net and clk_pat_parent12_net open in extraction (partly unannotated
# drivers), although its own connectivity check passed.
set reroute $::env(ANTENNA_REROUTE)
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend reroute [$net getName]
    }
}
set added 0
for {set round 0} {$round < 3} {incr round} {
    set pins [violations $build/reports/antenna_round$round.txt]
    puts "round $round: [llength $pins] violating pins, [llength $reroute] more nets to route again"
    if {![llength $pins] && ![llength $reroute]} {
        break
    }
    global_route -start_incremental
    set nets {}
    foreach entry $pins {
        lassign $entry net_name pin
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "the antenna report names $pin, which is not in the database"
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master antenna_extra_$added]
        $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [$iterm getNet]
        dict set nets [[$iterm getNet] getName] 1
        puts "antenna_extra_$added beside $pin on $net_name"
        incr added
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![string match antenna_extra_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name [concat [dict keys $nets] $reroute] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name to route again"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set reroute {}
    global_route -end_incremental -allow_congestion
    global_connect
    route_changed $build/reports/antenna_drc.rpt
}
if {[llength [violations $build/reports/antenna_final.txt]]} {
    puts "antenna violations remain after $added extra diodes"
}
puts "extra diodes: $added"

write_db $build/8_antenna.odb
