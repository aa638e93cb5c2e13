set build $::env(FLU_BUILD)
read_db $build/4_global_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {master} {
    return [regexp {__(clk)?buf|__clkdlybuf|__dlygate|__dlymetal} $master]
}

# clock port of a pin, followed back through buffers, inverters and clock gates
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$driver getMTerm] getName] eq "GCLK"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[is_buffer $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock of [[$iterm getInst] getName] passes $master [$inst getName], which is not traced"
        }
    }
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no clock port"
}

# scan ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
        error "scan_in\[$chains\] has no scan_out"
    }
    if {[llength [[[$block findBTerm "scan_in\[$chains\]"] getNet] getITerms]]} {
        error "scan_in\[$chains\] is connected already"
    }
    incr chains
}
if {$chains != $::env(SCAN_CHAINS)} {
    error "$chains scan ports, $::env(SCAN_CHAINS) chains in the settings"
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] port inverted
    if {$inverted} {
        error "[$inst getName] is clocked on the falling edge of $port"
    }
    lappend flops $inst
    dict set domain $inst $port
}

# synchronizer stages travel together
# The second stage follows its first stage directly, so that the first stage drives nothing
# but its own second stage in either mode.
set second_stages {}
foreach inst $flops {
    if {![regexp {\.stage1_q\M} [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    set loads [lsort -unique $loads]
    set second [lindex $loads 0]
    regsub {\.stage1_q\M} [$inst getName] {.stage2_q} expected
    if {[llength $loads] != 1 || [$second getName] ne $expected} {
        error "first stage [$inst getName] drives [llength $loads] cells, not only $expected"
    }
    if {[dict get $domain $inst] ne [dict get $domain $second]} {
        error "synchronizer stages [$inst getName] and $expected lie in different clock domains"
    }
    dict set second_stages $inst $second
}

set units {}
set follows [lreverse $second_stages]
foreach inst $flops {
    if {[dict exists $follows $inst]} {
        continue
    }
    set members [list $inst]
    if {[dict exists $second_stages $inst]} {
        lappend members [dict get $second_stages $inst]
    }
    dict lappend units [dict get $domain $inst] [list $members {*}[center $inst]]
}

# serpentine over row bands
# The band height is sqrt(3 / flop density), the usual strip width for a short tour through
# scattered points, rounded to whole rows.
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set band [expr {max(1, round(sqrt(3.0 * $core_area / [llength $flops]) / $row_height)) * $row_height}]

proc snake {units start} {
    lassign $start vertical horizontal
    set bands {}
    foreach unit $units {
        lappend bands [expr {int(floor(([lindex $unit 2] - $::core_y) / $::band))}]
    }
    set visited [lsort -integer -unique $bands]
    if {$vertical eq "north"} {
        set visited [lreverse $visited]
    }
    set rank {}
    foreach band_index $visited {
        dict set rank $band_index [dict size $rank]
    }
    set keyed {}
    foreach unit $units band_index $bands {
        set order [dict get $rank $band_index]
        set x [lindex $unit 1]
        lappend keyed [list $unit $order [expr {($order % 2 == 0) == ($horizontal eq "west") ? $x : -$x}] \
            [[lindex $unit 0 0] getName]]
    }
    return [lmap item [lsort -integer -index 1 [lsort -real -index 2 [lsort -index 3 $keyed]]] {lindex $item 0}]
}

# one tour per domain, each starting where the previous one ended
# The first tour starts next to the scan ports. Each domain is walked once, so a chain changes
# domain only where one tour ends and the next begins.
set here {0 0}
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [pin_center [$block findBTerm "scan_in\[$chain\]"]] x y
    set here [list [expr {[lindex $here 0] + $x / $chains}] [expr {[lindex $here 1] + $y / $chains}]]
}
set sequence {}
set domain_order {}
while {[dict size $units]} {
    set best ""
    dict for {clock members} $units {
        foreach start {{north west} {north east} {south west} {south east}} {
            set tour [snake $members $start]
            set gap [distance $here [lrange [lindex $tour 0] 1 2]]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $clock $tour]
            }
        }
    }
    lassign $best gap clock tour
    lappend domain_order $clock
    lappend sequence {*}$tour
    set here [lrange [lindex $tour end] 1 2]
    dict unset units $clock
}

# cut into chains that differ by at most one flop, never between synchronizer stages
set total [llength $flops]
set length [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set boundaries [dict create 0 1]
set count 0
foreach unit $sequence {
    incr count [llength [lindex $unit 0]]
    dict set boundaries $count 1
}
proc cut {start chain longer} {
    if {$chain == $::chains} {
        return [expr {$start == $::total ? [list $start] : ""}]
    }
    set sizes [expr {$longer > 0 ? [list [expr {$::length + 1}] $::length] : [list $::length]}]
    foreach size $sizes {
        if {[dict exists $::boundaries [expr {$start + $size}]]} {
            set rest [cut [expr {$start + $size}] [expr {$chain + 1}] [expr {$longer - ($size > $::length)}]]
            if {$rest ne ""} {
                return [linsert $rest 0 $start]
            }
        }
    }
    return ""
}
set cuts [cut 0 0 $longer]
if {$cuts eq ""} {
    error "no cut into $chains balanced chains keeps every synchronizer whole"
}
set elements {}
foreach unit $sequence {
    lappend elements {*}[lindex $unit 0]
}

# stitching
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set ties {}

proc attach {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set driver [net_driver $old]
        if {$driver ne "" && [regexp {__conb} [[[$driver getInst] getMaster] getName]]} {
            lappend ::ties [$driver getInst]
        }
        $iterm disconnect
    }
    $iterm connect $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block "[$inst getName]_scan"]
    }
    return [$q getNet]
}

# scan_out is tied low until here, so the tie is found behind the port's buffers and the chain
# end takes its place.
proc tied_sink {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "[$bterm getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__conb} $master]} {
            lappend ::ties $inst
            return $sink
        }
        if {![is_buffer $master]} {
            error "[$bterm getName] is driven by $master [$inst getName], not by a tie cell"
        }
        set sink [$inst findITerm A]
        set net [$sink getNet]
    }
}

set report [open $build/reports/scan_chains.txt w]
puts $report "[llength $flops] scan flops in $chains chains, clock domains in the order [join $domain_order {, }]"
puts $report [format "serpentine over bands of %.2f um" $band]
set listing {}
set lockups 0
set enables {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $elements [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set previous ""
    set wire [distance [pin_center $scan_in] [center [lindex $members 0]]]
    set clocks {}
    set chain_lockups 0
    set position 0
    foreach inst $members {
        set clock [dict get $domain $inst]
        lappend enables [$inst findITerm SCE]
        if {$previous ne ""} {
            set net [output_net $previous]
            set wire [expr {$wire + [distance [center $previous] [center $inst]]}]
            if {$clock ne [dict get $domain $previous]} {
                # The lockup latch sits on the last flop of the launching domain and on that
                # flop's own clock net, so that the hop into it sees almost no skew.
                set name "scan_lockup_${chain}_$chain_lockups"
                set latch [odb::dbInst_create $block $lockup_master $name]
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block ${name}_q]
                [$latch findITerm Q] connect $net
                $latch setLocation {*}[$previous getLocation]
                $latch setPlacementStatus PLACED
                lappend listing "$chain $position $name [dict get $domain $previous] lockup"
                incr chain_lockups
                incr position
            }
        }
        if {[lindex $clocks end] ne $clock} {
            lappend clocks $clock
        }
        attach [$inst findITerm SCD] $net
        lappend listing "$chain $position [$inst getName] $clock"
        incr position
        set previous $inst
    }
    set sink [tied_sink $scan_out]
    $sink disconnect
    $sink connect [output_net $previous]
    set wire [expr {$wire + [distance [center $previous] [pin_center $scan_out]]}]
    incr lockups $chain_lockups
    puts $report [format "chain %d: %d flops, %s, lockup latches %d, scan wire %.0f um" \
        $chain [llength $members] [join $clocks " > "] $chain_lockups $wire]
}

# scan enable tree
# One net to every scan flop is more than the repair step can buffer in reasonable time. Flops
# that follow each other in a chain lie close together, so each run of them gets a buffer at its
# centre, and runs of those buffers get a second level the same way.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc distribute {pins size level} {
    set inputs {}
    for {set start 0} {$start < [llength $pins]} {incr start $size} {
        set group [lrange $pins $start [expr {$start + $size - 1}]]
        set name "scan_enable_${level}_[llength $inputs]"
        set buffer [odb::dbInst_create $::block $::buffer_master $name]
        set net [odb::dbNet_create $::block ${name}_out]
        [$buffer findITerm X] connect $net
        set x 0.0
        set y 0.0
        foreach pin $group {
            attach $pin $net
            lassign [center [$pin getInst]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $group]}]
            set y [expr {$y + $pin_y / [llength $group]}]
        }
        $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set leaves [distribute $enables 32 leaf]
set branches [distribute $leaves 16 branch]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach pin $branches {
    attach $pin $scan_enable
}
puts $report "scan enable through [llength $branches] branch and [llength $leaves] leaf buffers"

# tie cells left without a load
set removed 0
# The ties are taken in the order in which stitching met them, each once. Sorting their handles
# would order them by memory address, which differs between hosts, and the order of removal
# decides the ids that later objects take.
set unique_ties {}
foreach tie $ties {
    dict set unique_ties [$tie getName] $tie
}
foreach tie [dict values $unique_ties] {
    set used 0
    foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } else {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $tie
        incr removed
    }
}
puts $report "$lockups lockup latches, $removed tie cells removed"
puts $report ""
puts $report "chain position element clock"
puts $report [join $listing "\n"]
close $report
puts "stitched [llength $flops] flops into $chains chains with $lockups lockup latches, $removed tie cells removed"

global_connect
write_db $build/4_stitch.odb
