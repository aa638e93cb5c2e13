set views $::env(READBACK_VIEWS)

# the layout that the abstract stands for, then the abstract as a library of its own
read_db $::env(READBACK_ODB)
read_lef -library $views/flu.lef
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster flu]
if {$master eq "NULL"} {
    error "$views/flu.lef has no macro flu"
}

set failed 0
proc judge {passed text} {
    upvar #0 failed failed
    if {$passed} {
        puts "PASS lef $text"
    } else {
        puts "FAIL lef $text"
        set failed 1
    }
}

proc um {value} {
    format %.3f [expr {$value / 1000.0}]
}

proc boxes {shapes} {
    set found {}
    foreach shape $shapes {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $found]
}

# outline
set die [$block getDieArea]
judge [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [um [$master getWidth]] x [um [$master getHeight]] um, die [um [$die dx]] x [um [$die dy]] um"

# signal pins: same names, directions and shapes as the layout, each on its edge and layer
# Pins on the north and south edges are on met2, those on the west and east edges on met3.
proc edge_of {box die} {
    lassign $box layer x1 y1 x2 y2
    if {$x1 == [$die xMin]} {
        return west
    } elseif {$x2 == [$die xMax]} {
        return east
    } elseif {$y1 == [$die yMin]} {
        return south
    } elseif {$y2 == [$die yMax]} {
        return north
    }
    return inside
}

proc planned_edge {name} {
    if {[string match cmp_* $name]} {
        return west
    } elseif {[string match pg_* $name] || $name in {clk_pat rst_pat_n}} {
        return north
    } elseif {[string match drain_* $name] || $name in {clk_drain rst_drain_n}} {
        return east
    } elseif {[string match ahb_* $name] || [string match scan_* $name] || $name in {hclk hresetn test_mode}} {
        return south
    }
    return unknown
}

set signal_pins 0
set problems {}
set edges {west 0 north 0 east 0 south 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend problems "$name missing"
        continue
    }
    incr signal_pins
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        lappend problems "$name is [$mterm getIoType], the layout's [$bterm getIoType]"
    }
    set expected {}
    foreach pin [$bterm getBPins] {
        lappend expected {*}[boxes [$pin getBoxes]]
    }
    set found {}
    foreach pin [$mterm getMPins] {
        lappend found {*}[boxes [$pin getGeometry]]
    }
    if {[lsort $found] ne [lsort $expected]} {
        lappend problems "$name shapes $found, the layout's $expected"
        continue
    }
    set edge [edge_of [lindex $found 0] $die]
    set layer [lindex $found 0 0]
    set wanted [planned_edge $name]
    set wanted_layer [dict get {west met3 east met3 north met2 south met2 unknown none} $wanted]
    if {$edge ne $wanted || $layer ne $wanted_layer} {
        lappend problems "$name on the $edge edge on $layer, planned $wanted on $wanted_layer"
    } else {
        dict incr edges $edge
    }
}
foreach mterm [$master getMTerms] {
    set bterm [$block findBTerm [$mterm getName]]
    if {$bterm eq "NULL"} {
        lappend problems "[$mterm getName] is not a port of the layout"
    }
}
judge [expr {[llength $problems] == 0 && $signal_pins > 0}] \
    "$signal_pins signal pins ([join [lmap {edge count} $edges {format "%s %d" $edge $count}] {, }]), [llength $problems] wrong [lrange $problems 0 9]"

# supply pins: the strap ends on the die edge, met4 on the north and south edges and met5 on the
# west and east edges, as in the layout
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set mterm [$master findMTerm $net]
    if {$bterm eq "NULL" || $mterm eq "NULL"} {
        judge 0 "$net pin in the layout $bterm, in the abstract $mterm"
        continue
    }
    set expected {}
    foreach pin [$bterm getBPins] {
        lappend expected {*}[boxes [$pin getBoxes]]
    }
    set found {}
    foreach pin [$mterm getMPins] {
        lappend found {*}[boxes [$pin getGeometry]]
    }
    set misplaced 0
    set counts {met4 0 met5 0}
    foreach box $found {
        set edge [edge_of $box $die]
        set layer [lindex $box 0]
        if {!(($layer eq "met4" && $edge in {north south}) || ($layer eq "met5" && $edge in {west east}))} {
            incr misplaced
        } else {
            dict incr counts $layer
        }
    }
    set use [dict get {VDD POWER VSS GROUND} $net]
    judge [expr {[lsort $found] eq [lsort $expected] && $misplaced == 0 && [$mterm getSigType] eq $use \
            && [dict get $counts met4] > 0 && [dict get $counts met5] > 0}] \
        "$net [$mterm getSigType]: [dict get $counts met4] shapes on met4, [dict get $counts met5] on met5, $misplaced elsewhere, the layout has [llength $expected]"
}

# obstructions over the macros, the grid and the routing
proc cover {layer} {
    upvar #0 master master
    set covered [odb::newSetFromRect 0 0 0 0]
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq $layer} {
            set covered [odb::orSet $covered [odb::newSetFromRect [$obstruction xMin] [$obstruction yMin] \
                [$obstruction xMax] [$obstruction yMax]]]
        }
    }
    return $covered
}

proc uncovered {covered x1 y1 x2 y2} {
    llength [odb::getPolygons [odb::subtractSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $covered]]
}

set layers {met1 met2 met3 met4 met5}
set covered [dict create]
foreach layer $layers {
    dict set covered $layer [cover $layer]
}

set macros 0
set open_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    foreach layer {met1 met2 met3 met4} {
        if {[uncovered [dict get $covered $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            lappend open_macros "[$inst getName] on $layer"
        }
    }
}
judge [expr {$macros == 10 && [llength $open_macros] == 0}] \
    "$macros macros covered on met1 to met4, [llength $open_macros] gaps [lrange $open_macros 0 4]"

set straps 0
set open_straps {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                continue
            }
            incr straps
            if {[uncovered [dict get $covered $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                lappend open_straps "$net $layer ([um [$box xMin]], [um [$box yMin]])"
            }
        }
    }
}
judge [expr {$straps > 0 && [llength $open_straps] == 0}] \
    "$straps grid shapes on met1 to met5 covered, [llength $open_straps] gaps [lrange $open_straps 0 4]"

set open_layers {}
foreach layer $layers {
    if {[uncovered [dict get $covered $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
        lappend open_layers $layer
    }
}
judge [expr {[llength $open_layers] == 0}] "routing obstructed over the whole die on met1 to met5, open: $open_layers"

puts "lef read-back: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
