set build $::env(FLU_BUILD)

source flow/corners.tcl
read_db $build/5_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set inverter_master [$db findMaster $::env(CTS_INVERTER)]
set gate_group_inverter [$db findMaster $::env(CTS_GATE_GROUP_INVERTER)]
set gate_master [$db findMaster $::env(CTS_CLOCK_GATE)]
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]

proc add_buffer {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set width [$master getWidth]
    $inst setLocation [expr {round($x) - $width / 2}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_of {inst} {
    set output [$inst findITerm X]
    return [expr {$output ne "NULL" ? $output : [$inst findITerm Y]}]
}

# an inverter in place of a buffer, same name and centre
proc to_inverter {inst {master ""}} {
    if {$master eq ""} {
        set master $::inverter_master
    }
    set name [$inst getName]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    odb::dbInst_destroy $inst
    set inverter [add_buffer $name $master $x $y]
    if {$input ne "NULL"} {
        [$inverter findITerm A] connect $input
    }
    if {$output ne "NULL"} {
        [$inverter findITerm Y] connect $output
    }
    return $inverter
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc center {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc is_register {master} {
    return [regexp {__(sdf|df|sedf|edf|dl)} [$master getName]]
}

# Registers reached from or reaching a set of macro pins through combinational logic.
proc registers_through {iterms direction} {
    set found {}
    set seen {}
    set queue {}
    foreach iterm $iterms {
        if {[$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_register [$inst getMaster]]} {
                dict set found [$inst getName] $inst
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach next [$inst getITerms] {
                if {($direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# floorplan landmarks
# Tap levels are the row channels between the tile rows and the strips above and below the
# array. Branch segments split each level at the column channel and at the east edge of the
# tile array, which separates the west band, the east tile column and the record band.
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_tile} [$inst getName]]} {
        lappend tile_boxes [$inst getBBox]
    }
}
set column_edges [lsort -integer -unique [lmap box $tile_boxes {$box xMin}]]
set west_column_end 0
set east_column_end 0
foreach box $tile_boxes {
    if {[$box xMin] == [lindex $column_edges 0]} {
        set west_column_end [expr {max($west_column_end, [$box xMax])}]
    } else {
        set east_column_end [expr {max($east_column_end, [$box xMax])}]
    }
}
set column_channel [expr {($west_column_end + [lindex $column_edges end]) / 2}]
set segment_edges [list $column_channel $east_column_end]

set row_edges [lsort -integer -unique [lmap box $tile_boxes {$box yMin}]]
set row_height [expr {[[lindex $tile_boxes 0] yMax] - [[lindex $tile_boxes 0] yMin]}]
set levels [list [expr {([$core yMin] + [lindex $row_edges 0]) / 2}]]
foreach lower [lrange $row_edges 0 end-1] upper [lrange $row_edges 1 end] {
    lappend levels [expr {($lower + $row_height + $upper) / 2}]
}
lappend levels [expr {([lindex $row_edges end] + $row_height + [$core yMax]) / 2}]

proc nearest_level {y} {
    set best 0
    foreach level $::levels index [lsearch -all $::levels *] {
        if {abs($y - $level) < abs($y - [lindex $::levels $best])} {
            set best $index
        }
    }
    return $best
}

proc segment_of {x} {
    set segment 0
    foreach edge $::segment_edges {
        if {$x >= $edge} {
            incr segment
        }
    }
    return $segment
}

# recursive bisection into clusters of at most size sinks within the diameter in um
proc split_sinks {sinks size {diameter 1e9}} {
    if {[llength $sinks] == 1} {
        return [list $sinks]
    }
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend points [list $sink $x $y [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    }
    set x_values [lmap point $points {lindex $point 1}]
    set y_values [lmap point $points {lindex $point 2}]
    set x_spread [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
    set y_spread [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
    if {[llength $sinks] <= $size && max($x_spread, $y_spread) <= $diameter * $::dbu} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$x_spread >= $y_spread ? 1 : 2}] [lsort -index 3 $points]]
    set count [expr {int(ceil([llength $sinks] / double($size)))}]
    set cut [expr {$count > 1 ? int(round([llength $sinks] * ($count / 2) / double($count))) : [llength $sinks] / 2}]
    set low [lmap point [lrange $sorted 0 [expr {$cut - 1}]] {lindex $point 0}]
    set high [lmap point [lrange $sorted $cut end] {lindex $point 0}]
    return [concat [split_sinks $low $size $diameter] [split_sinks $high $size $diameter]]
}

# A net's sinks are clustered and each cluster gets a buffer at its center, level by level,
# until the net drives no more than the fanout. Only the clusters of registers are held to a
# diameter, since it sets the clock slew at their pins.
proc grow {net sinks} {
    set size $::env(CTS_CLUSTER_SIZE)
    set diameter $::env(CTS_CLUSTER_DIAMETER)
    set master $::cluster_master
    while {[llength [split_sinks $sinks $size $diameter]] > 1} {
        set next {}
        foreach cluster [split_sinks $sinks $size $diameter] {
            set name [$net getName]_[incr ::cluster_count]
            lassign [center $cluster] x y
            set buffer [add_buffer $name $master $x $y]
            set cluster_net [add_net $name]
            [$buffer findITerm X] connect $cluster_net
            foreach sink $cluster {
                $sink connect $cluster_net
            }
            lappend next [$buffer findITerm A]
        }
        set sinks $next
        set size $::env(CTS_FANOUT)
        set diameter 1e9
        set master $::trunk_master
    }
    foreach sink $sinks {
        $sink connect $net
    }
}

# tree structure of each clock
# Root buffer at the pin. clk_pat runs a trunk down the column channel with a tap buffer for
# each segment at each level, and one more for its clock gates, which drive the branches of
# that segment along its row channel; the smaller clocks feed their branches from the root.
# Branches are one per segment and kind (registers, or clock gates in groups) at each level,
# and for each macro clock pin a leaf with the registers that launch into that port or capture
# from it. A tile macro has its two leaves behind one parent buffer, so that hold at its inputs
# sees a single buffer of non-common clock path. Each branch and leaf net is then grown into
# clusters.
#
# On a trunk clock the root and the first cell below each tap are inverters. The root drives
# the whole trunk (about 0.6 pF), and an inverter drives it with a sharper edge than a buffer
# of its size, which every tap then passes on. A clock gate group takes a smaller inverter for
# its light load. clk_drain enters at the east edge but clocks registers up to the south band,
# so it gets a trunk as well; with one root buffer for its whole tree it drove about 1 pF with
# a 1.7 ns edge on the first routed layout. hclk stays local to the south band and keeps
# buffers.
set cluster_master [$db findMaster $::env(CTS_CLUSTER_BUFFER)]
set cluster_count 0
set groups {}
set feed_loads {}
foreach clock $::env(CTS_CLOCKS) {
    set port_net [[$block findBTerm $clock] getNet]
    set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set root_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu)}]
    set root_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu)}]
    set sinks [$port_net getITerms]

    set trunk_clock [expr {$clock in $::env(CTS_TRUNK_CLOCKS)}]
    set root [add_buffer ${clock}_root [expr {$trunk_clock ? $inverter_master : $trunk_master}] $root_x $root_y]
    foreach iterm $sinks {
        $iterm disconnect
    }
    [$root findITerm A] connect $port_net
    set root_net [add_net ${clock}_root]
    [output_of $root] connect $root_net

    # A spare group flop joins the tree group of the nearest ungated register of its clock, so
    # that a group beside a macro leaf's registers does not get a branch of its own.
    set anchors {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![string match spare_* [$inst getName]] && [is_register [$inst getMaster]]} {
            lassign [$iterm getAvgXY] found x y
            lappend anchors [list [$inst getName] $x $y]
        }
    }
    set anchors [lsort -index 0 $anchors]
    set followers {}
    set anchor_of {}
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {![regexp {^spare_.*_flop_[ab]$} $name] || ![llength $anchors]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set nearest ""
        foreach anchor $anchors {
            set gap [expr {abs([lindex $anchor 1] - $x) + abs([lindex $anchor 2] - $y)}]
            if {$nearest eq "" || $gap < $nearest_gap} {
                set nearest $anchor
                set nearest_gap $gap
            }
        }
        dict lappend followers [lindex $nearest 0] $name
        dict set anchor_of $name [lrange $nearest 1 2]
    }

    # macro leaves
    set claimed {}
    set sink_set {}
    foreach iterm $sinks {
        dict set sink_set [[$iterm getInst] getName] $iterm
    }
    set leaves {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set port [string index [[$iterm getMTerm] getName] end]
        set inputs {}
        set outputs {}
        foreach pin [$inst getITerms] {
            set name [[$pin getMTerm] getName]
            if {$pin eq $iterm || ![regexp "^\[a-z\]+${port}(\\\[|\$)" $name]} {
                continue
            }
            if {[$pin isInputSignal]} {
                lappend inputs $pin
            } elseif {[$pin isOutputSignal]} {
                lappend outputs $pin
            }
        }
        dict lappend leaves [$inst getName] [list $port $iterm $inputs $outputs]
    }
    # port 1 is claimed first, so the read-data register stays with the read port
    dict for {macro ports} $leaves {
        set leaf_buffers {}
        foreach entry [lsort -index 0 -decreasing $ports] {
            lassign $entry port iterm inputs outputs
            set members [list $iterm]
            set spare_names {}
            if {[regexp {g_tile\\?\[(\d+)\\?\]} $macro -> tile]} {
                set spare_names [list spare_tile${tile}_port${port}_flop]
            }
            foreach name [concat $spare_names \
                    [lmap register [concat [registers_through $inputs in] [registers_through $outputs out]] {$register getName}]] {
                if {[dict exists $sink_set $name] && ![dict exists $claimed $name]} {
                    dict set claimed $name 1
                    lappend members [dict get $sink_set $name]
                    foreach follower [expr {[dict exists $followers $name] ? [dict get $followers $name] : {}}] {
                        dict set claimed $follower 1
                        lappend members [dict get $sink_set $follower]
                    }
                }
            }
            set name ${clock}_leaf[dict size $groups]
            lassign [center $members] x y
            set leaf [add_buffer $name $trunk_master $x $y]
            set net [add_net $name]
            [$leaf findITerm X] connect $net
            grow $net $members
            dict set groups $name [list $clock leaf]
            lappend leaf_buffers $leaf
        }
        # A tile's two leaves lie on opposite sides of its macro, port 0 south and port 1 north,
        # so a parent that joins them drives a net round the macro. Without the parent each leaf
        # takes the tap of its own channel.
        if {[llength $leaf_buffers] == 1 || !$::env(CTS_MACRO_PARENT)} {
            foreach leaf $leaf_buffers {
                dict set feed_loads $clock $leaf 1
            }
            continue
        }
        set parent_name ${clock}_parent[dict size $groups]
        lassign [center [lmap leaf $leaf_buffers {$leaf findITerm A}]] x y
        set parent [add_buffer $parent_name $trunk_master $x $y]
        set parent_net [add_net $parent_name]
        [$parent findITerm X] connect $parent_net
        foreach leaf $leaf_buffers {
            [$leaf findITerm A] connect $parent_net
        }
        dict set feed_loads $clock $parent 1
    }

    # branches for the other registers and the clock gates
    set branches {}
    foreach iterm $sinks {
        if {[dict exists $claimed [[$iterm getInst] getName]] || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[dict exists $anchor_of [[$iterm getInst] getName]]} {
            lassign [dict get $anchor_of [[$iterm getInst] getName]] x y
        }
        set kind [expr {[string match *clkp* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
        dict lappend branches "[nearest_level $y] [segment_of $x] $kind" $iterm
    }
    dict for {key members} $branches {
        lassign $key level segment kind
        set chunks [expr {$kind eq "gate" ? [split_sinks $members $::env(CTS_GATE_GROUP)] : [list $members]}]
        foreach chunk $chunks {
            set name ${clock}_${kind}[dict size $groups]
            lassign [center $chunk] x y
            set group [add_buffer $name $trunk_master $x $y]
            set net [add_net $name]
            [$group findITerm X] connect $net
            grow $net $chunk
            dict set groups $name [list $clock $kind]
            dict set feed_loads $clock $group 1
        }
        if {$kind ne "gate"} {
            continue
        }
        # Each gated net gets a buffer beside its clock gate, since the gate cell is too weak
        # to drive the gated clusters itself. The gate is sized up, and where the gated net has
        # clusters, its root and their top level become an inverter pair.
        foreach member $members {
            set gate [$member getInst]
            $gate swapMaster $gate_master
            set gated_net [[$gate findITerm GCLK] getNet]
            set gated_sinks [lsearch -all -inline -not [$gated_net getITerms] [$gate findITerm GCLK]]
            foreach sink $gated_sinks {
                $sink disconnect
            }
            lassign [[$gate findITerm GCLK] getAvgXY] found x y
            set name [$gated_net getName]_root
            set gated_root [add_buffer $name $trunk_master $x $y]
            [$gated_root findITerm A] connect $gated_net
            set net [add_net $name]
            [$gated_root findITerm X] connect $net
            grow $net $gated_sinks
            set clusters {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend clusters [$iterm getInst]
                }
            }
            set pair 1
            foreach inst $clusters {
                if {[$inst getMaster] ni [list $cluster_master $trunk_master]} {
                    set pair 0
                }
            }
            if {$pair} {
                to_inverter $gated_root
                foreach inst $clusters {
                    to_inverter $inst
                }
            }
        }
    }

    # trunk taps
    set loads [dict keys [dict get $feed_loads $clock]]
    foreach load $loads {
        set tap $root_net
        if {$trunk_clock} {
            set gate_group [expr {[dict exists $groups [$load getName]] && [lindex [dict get $groups [$load getName]] 1] eq "gate"}]
            set load [to_inverter $load [expr {$gate_group ? $gate_group_inverter : $inverter_master}]]
            lassign [[$load findITerm A] getAvgXY] found x y
            set level [nearest_level $y]
            set tap_name ${clock}_trunk${level}_[lindex {west middle east} [segment_of $x]]
            if {$gate_group} {
                append tap_name _gate
            }
            set tap [$block findNet $tap_name]
            if {$tap eq "NULL"} {
                set trunk [add_buffer $tap_name $trunk_master $root_x [lindex $levels $level]]
                [$trunk findITerm A] connect $root_net
                set tap [add_net $tap_name]
                [$trunk findITerm X] connect $tap
            }
        }
        # A branch that lies far from its tap, such as the clk_drain registers near the west
        # band, gets a repeater halfway, so that no tap drives a bare wire across the die.
        lassign [[$load findITerm A] getAvgXY] found load_x load_y
        lassign [[[$tap getFirstOutput] getInst] getLocation] tap_x tap_y
        if {abs($load_x - $tap_x) + abs($load_y - $tap_y) > $::env(CTS_REPEAT_DISTANCE) * $dbu} {
            set name [$load getName]_repeat
            set repeater [add_buffer $name $trunk_master [expr {($load_x + $tap_x) / 2}] [expr {($load_y + $tap_y) / 2}]]
            [$repeater findITerm A] connect $tap
            set tap [add_net $name]
            [$repeater findITerm X] connect $tap
        }
        [$load findITerm A] connect $tap
    }
}

# clock polarity
# Every register, macro and clock gate must see an even number of inverters from its port.
foreach pin [sta::all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set inverters 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        if {[$inst findITerm Y] ne "NULL"} {
            incr inverters
        }
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        set net [$input getNet]
    }
    if {$inverters % 2} {
        error "[get_full_name $pin] sees $inverters clock inverters"
    }
}
detailed_placement

# latency balance
# Each branch and leaf is delayed by buffers ahead of its own buffer until its mean sink
# latency at ss is within a step of the latest one. The new buffers are placed
# legally before each measure, since a chain stacked on one spot reads faster than it is.
# The first buffer ahead of an inverter adds up to 0.4 ns, so a buffer that leaves its branch
# further from the target than before is taken out again, and that branch is left as it was.
proc group_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::groups [$inst getName]]} {
            return [$inst getName]
        }
        set input [expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set group_sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[get_property [$pin instance] is_clock_gate]} {
        continue
    }
    set group [group_of [sta::sta_to_db_pin $pin]]
    if {$group ne ""} {
        dict lappend group_sinks $group $pin
    }
}

# The balance is judged on the global router's routes of the clock nets, which show their turns
# round the macros; on the release 1.0 layout the branches read within 0.22 ns of each other on
# placement estimates and 0.64 ns apart on the global route. The router stays in its incremental
# mode between two measures, so that each measure routes again only the nets that changed.
proc group_means {} {
    if {$::env(CTS_BALANCE_PARASITICS) eq "global_route"} {
        global_route -end_incremental -allow_congestion
        estimate_parasitics -global_routing
        global_route -start_incremental
    } else {
        estimate_parasitics -placement
    }
    set means {}
    dict for {group pins} $::group_sinks {
        set total 0.0
        foreach pin $pins {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
        }
        dict set means $group [expr {$total / [llength $pins]}]
    }
    return $means
}

set_propagated_clock [all_clocks]
if {$::env(CTS_BALANCE_PARASITICS) eq "global_route"} {
    source flow/route_layers.tcl
    global_route -allow_congestion
    global_route -start_incremental
}
set report [open $build/reports/cts_balance.txt w]
set means [group_means]
dict for {group mean} $means {
    puts $report [format "%-24s %5d sinks  mean latency before %.3f ns" $group \
        [llength [dict get $group_sinks $group]] $mean]
}

# The target is the latest branch of any clock before balancing, so that a step that
# overshoots never raises it. All clocks share it, which keeps the three trees at one latency.
# Shift mode no longer needs that, since only the lockup-latch hops cross trees there, with half
# a shift period, but the routed layouts so far were all built with one target.
set target [tcl::mathfunc::max {*}[dict values $means]]
set inserted 0
set removed 0
set settled {}
for {set pass 0} {$pass < $::env(CTS_BALANCE_PASSES)} {incr pass} {
    set added {}
    dict for {group mean} $means {
        if {[dict exists $settled $group] || $target - $mean < $::env(CTS_BALANCE_STEP)} {
            continue
        }
        set input [[$block findInst $group] findITerm A]
        lassign [$input getAvgXY] found x y
        set name ${group}_delay$inserted
        set delay [add_buffer $name $delay_master $x $y]
        set net [add_net $name]
        [$delay findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $net
        [$delay findITerm X] connect $net
        incr inserted
        dict set added $group [list $delay $mean]
    }
    detailed_placement
    set means [group_means]

    set taken_out 0
    dict for {group entry} $added {
        lassign $entry delay before
        if {abs([dict get $means $group] - $target) > $target - $before} {
            set input [[$block findInst $group] findITerm A]
            set source [[$delay findITerm A] getNet]
            set net [$input getNet]
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            $input connect $source
            dict set settled $group 1
            incr taken_out
        }
    }
    if {$taken_out} {
        incr removed $taken_out
        set means [group_means]
    }
    puts [format "balance pass %d: %d delay buffers in all, %d taken out" $pass \
        [expr {$inserted - $removed}] $taken_out]
    if {![dict size $added]} {
        break
    }
}
dict for {group mean} $means {
    puts $report [format "%-24s %5d sinks  mean latency after %.3f ns" $group \
        [llength [dict get $group_sinks $group]] $mean]
}
detailed_placement

# latency trim
# A delay buffer moves its branch by 0.25 to 0.4 ns, which is coarse against the skew target.
# The last delay buffer of each branch then steps through the trim cells, which are ordered
# from the fastest to the slowest, with a bypass of the buffer before the fastest: a branch
# late by more than the tolerance takes the next faster step, an early one the next slower,
# and a step that leaves it further from the target is taken back. Every branch steps at once,
# since the cells load the shared taps only lightly.
set trim_cells $::env(CTS_TRIM_CELLS)
set trim_delays {}
dict for {group mean} $means {
    set driver [[[[$block findInst $group] findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ${group}_delay* [[$driver getInst] getName]]} {
        set delay [$driver getInst]
        set index [lsearch $trim_cells [[$delay getMaster] getName]]
        if {$index >= 0} {
            dict set trim_delays $group [list $delay $index]
        }
    }
}
proc set_trim {group delay index} {
    set input [[$::block findInst $group] findITerm A]
    set net [expr {$index < 0 ? [[$delay findITerm A] getNet] : [[output_of $delay] getNet]}]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    if {$index >= 0} {
        $delay swapMaster [$::db findMaster [lindex $::trim_cells $index]]
    }
}
for {set round 0} {$round < $::env(CTS_TRIM_ROUNDS)} {incr round} {
    set stepped {}
    dict for {group entry} $trim_delays {
        lassign $entry delay index
        set error [expr {[dict get $means $group] - $target}]
        if {abs($error) <= $::env(CTS_TRIM_TOLERANCE)} {
            continue
        }
        set next [expr {$error > 0 ? $index - 1 : $index + 1}]
        if {$next < -1 || $next >= [llength $trim_cells]} {
            continue
        }
        set_trim $group $delay $next
        dict set stepped $group [list $delay $index $next]
    }
    if {![dict size $stepped]} {
        break
    }
    set trial [group_means]
    set kept 0
    dict for {group entry} $stepped {
        lassign $entry delay index next
        if {abs([dict get $trial $group] - $target) < abs([dict get $means $group] - $target)} {
            dict set trim_delays $group [list $delay $next]
            incr kept
        } else {
            set_trim $group $delay $index
        }
    }
    set means [group_means]
    puts [format "trim round %d: %d of %d steps kept" $round $kept [dict size $stepped]]
}
dict for {group entry} $trim_delays {
    lassign $entry delay index
    if {$index < 0} {
        set net [[output_of $delay] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr removed
        puts $report [format "%-24s trimmed by taking out its last delay buffer" $group]
    } else {
        puts $report [format "%-24s trimmed to %s" $group [lindex $trim_cells $index]]
    }
}
detailed_placement
set means [group_means]
dict for {group mean} $means {
    puts $report [format "%-24s %5d sinks  mean latency after trim %.3f ns" $group \
        [llength [dict get $group_sinks $group]] $mean]
}
puts $report "delay buffers: [expr {$inserted - $removed}]"
close $report
if {$::env(CTS_BALANCE_PARASITICS) eq "global_route"} {
    global_route -end_incremental -allow_congestion
}

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# Repair sees scan_en and test_mode free, as placement does, so that the scan paths between
# registers of one clock get hold repair too; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# The SRAM view is characterized at typical only, so the SRAM inputs get extra hold margin
# through a larger hold uncertainty at the macro clock pins. It stays in the flow and not in
# the SDC, because sign-off judges hold against the specification's 50 ps.
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *u_sram/clk*]

# setup, then hold, at ss and ff together
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)

set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# record of the cells that hold repair added, read by the hold report
set record [open $build/reports/hold_cells_cts.txt w]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
        incr hold_cells
    }
}
close $record

detailed_placement
global_connect
check_placement -verbose

write_db $build/6_1_cts.odb

# summary at both corners
estimate_parasitics -placement
set report [open $build/reports/cts_timing.txt w]
foreach corner {ss ff} {
    foreach side {max min} {
        set scene [sta::find_scene $corner]
        puts $report [format "%s %s worst slack %.3f ns, total %.3f ns" $corner $side \
            [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
            [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
}
puts $report "hold cells added: $hold_cells"
close $report
report_checks -path_delay min -corner ff -group_path_count 20 -format summary > $build/reports/cts_hold_paths.txt
report_checks -path_delay max -corner ss -group_path_count 20 -format summary > $build/reports/cts_setup_paths.txt
