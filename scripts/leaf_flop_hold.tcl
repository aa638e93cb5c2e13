set odb $::env(LEAF_FLOP_HOLD_ODB)
set work $::env(LEAF_FLOP_HOLD_WORK)
set sram_margin $::env(SRAM_HOLD_MARGIN)
set sdc $::env(FUNC_SDC)
set failures 0

proc judge {item passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $message"
    if {!$passed} {
        incr ::failures
    }
}

# derates and hold uncertainty as the SDC sets them
set derates {}
set uncertainty {}
set file [open $sdc]
foreach line [split [read $file] \n] {
    if {[regexp {^set_timing_derate -(early|late) ([\d.]+)$} [string trim $line] -> side factor]} {
        dict set derates $side $factor
    } elseif {[regexp {^set_clock_uncertainty -hold ([\d.]+) \[get_clocks \{?([^\]\}]+)\}?\]$} [string trim $line] -> value clocks]} {
        foreach clock $clocks {
            dict set uncertainty $clock $value
        }
    }
}
close $file
if {![dict exists $derates early] || ![dict exists $derates late] || ![dict exists $uncertainty clk_pat]} {
    error "$sdc: no early and late derate or no hold uncertainty of clk_pat"
}

# ff corner, minimum RC, as the hold analysis loads it
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

if {[info exists ::env(LEAF_FLOP_HOLD_SPEF)] && $::env(LEAF_FLOP_HOLD_SPEF) ne ""} {
    set spef $::env(LEAF_FLOP_HOLD_SPEF)
    set parasitics "read from $spef"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "$odb has no routed wires to extract"
    }
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
    source flow/cut_resistance.tcl
    define_process_corner -ext_model_index 0 ff
    extract_parasitics -ext_model_file $rules
    # The timer sees extracted parasitics only once they are read back from a SPEF file.
    file mkdir $work
    set spef $work/leaf_flop_hold_ff.spef
    write_spef $spef
    set parasitics "extracted with [file tail $rules]"
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock tree cells from a clock pin back to the port, nearest first
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [net_driver $net]] ne ""} {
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
    return $cells
}

proc sta_pin {inst name} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "[$inst getName] has no pin $name in the timer"
}

# one hold path into a macro input, read from the full clock report
# Every term must appear exactly once, so that a change of the report cannot drop one.
proc hold_terms {flop macro_pin clock_pin} {
    sta::redirect_string_begin
    set code [catch {report_checks -path_delay min -through [sta_pin $flop Q] -to $macro_pin \
        -format full_clock_expanded -digits 4} result]
    set text [sta::redirect_string_end]
    if {$code} {
        error "report_checks: $result"
    }
    set flop_name [get_full_name [sta_pin $flop CLK]]
    set patterns [list \
        launch "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] [regsub -all {\W} $flop_name {\\&}] " \
        q "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] [regsub -all {\W} [get_full_name [sta_pin $flop Q]] {\\&}] " \
        capture "^\\s*-?\[\\d.\]+\\s+(-?\[\\d.\]+) \[\\^v\] [regsub -all {\W} $clock_pin {\\&}] " \
        uncertainty {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty$} \
        crpr {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism$} \
        check {^\s*(-?[\d.]+)\s+-?[\d.]+\s+library hold time$} \
        arrival {^\s*(-?[\d.]+)\s+data arrival time$} \
        required {^\s*(-?[\d.]+)\s+data required time$} \
        slack {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)$}]
    set terms {}
    foreach {name pattern} $patterns {
        set values [lmap line [split $text \n] {expr {[regexp $pattern $line -> value] ? $value : [continue]}}]
        # arrival and required stand in the path and again in the summary
        if {$name in {arrival required} && [llength $values] == 2} {
            set values [lrange $values 0 0]
        }
        if {[llength $values] != 1} {
            error "hold report into [get_full_name $macro_pin]: [llength $values] lines of $name\n$text"
        }
        dict set terms $name [lindex $values 0]
    }
    return $terms
}

puts [format "leaf flop hold at ff: %s, parasitics %s, derate early %s late %s, hold uncertainty %s ns, SRAM margin %s ns" \
    $odb $parasitics [dict get $derates early] [dict get $derates late] [dict get $uncertainty clk_pat] $sram_margin]
puts "clock-to-Q: the timer's CLK to Q delay of the flop in the ff Liberty at its extracted clock slew, with the early"
puts "derate, driving one macro input pin's capacitance and no wire, which any real route would add to (pessimistic)"
puts "every figure rests on the typical-only SRAM view and is an estimate"
puts ""
puts [format "%-24s %-10s %-5s %8s %8s %8s %8s %8s %8s %8s %8s  %s" flop input leaf launch clk-to-q capture crpr \
    hold uncert slack margin shared]

# each tile leaf flop against every input of its port
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile]} {
        dict set tiles $tile $inst
    }
}
if {[dict size $tiles] != 8} {
    error "[dict size $tiles] tile macros in $odb, 8 expected"
}

set results {}
set off_leaf {}
set timed 0
foreach tile [lsort -integer [dict keys $tiles]] {
    set macro [dict get $tiles $tile]
    foreach port {0 1} {
        set name spare_tile${tile}_port${port}_flop
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "$odb has no $name"
        }

        # the flop must hang below the leaf buffer of its macro clock pin
        set macro_cells [clock_cells [$macro findITerm clk$port]]
        set flop_cells [clock_cells [$flop findITerm CLK]]
        set leaf [lsearch -inline -regexp $macro_cells {_leaf[0-9]+$}]
        set on_leaf [expr {$leaf ne "" && $leaf in $flop_cells}]
        if {!$on_leaf} {
            lappend off_leaf "$name (macro leaf [expr {$leaf eq "" ? "none" : $leaf}], flop driver [lindex $flop_cells 0])"
        }
        set shared ""
        foreach cell $macro_cells {
            if {$cell in $flop_cells} {
                set shared $cell
                break
            }
        }

        # Each input in turn is moved onto the flop's output in this session only, so that the
        # timer checks the path that a register made from the flop would have.
        set q [$flop findITerm Q]
        set q_net [$q getNet]
        if {$q_net ne "NULL"} {
            $q disconnect
        }
        set trial [odb::dbNet_create $block leaf_flop_hold_trial]
        $q connect $trial
        set clock_pin [get_full_name [sta_pin $macro clk$port]]
        set worst ""
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || ![regexp "^\[a-z_\]+${port}(\\\[\\d+\\\])?$" $pin] ||
                [string match clk* $pin]} {
                continue
            }
            set original [$iterm getNet]
            if {$original ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $trial
            set terms [hold_terms $flop [sta_pin $macro $pin] $clock_pin]
            $iterm disconnect
            if {$original ne "NULL"} {
                $iterm connect $original
            }
            incr timed
            dict set terms pin $pin
            dict set terms clock_to_q [expr {[dict get $terms q] - [dict get $terms launch]}]
            dict set terms margin [expr {[dict get $terms slack] - $sram_margin}]
            if {$worst eq "" || [dict get $terms margin] < [dict get $worst margin]} {
                set worst $terms
            }
        }
        $q disconnect
        odb::dbNet_destroy $trial
        if {$q_net ne "NULL"} {
            $q connect $q_net
        }
        if {$worst eq ""} {
            error "[$macro getName] has no input of port $port"
        }
        if {abs([dict get $worst uncertainty] - [dict get $uncertainty clk_pat]) > 1e-6} {
            error "$name: uncertainty [dict get $worst uncertainty] is not the SDC's hold uncertainty"
        }
        set figures [lmap key {launch clock_to_q capture crpr check uncertainty slack margin} {dict get $worst $key}]
        puts [format "%-24s %-10s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $name [dict get $worst pin] \
            [expr {$on_leaf ? "yes" : "no"}] {*}$figures [expr {$shared eq "" ? "none" : $shared}]]
        dict set results $name $worst
    }
}

set lowest [lindex [lsort -real -index 1 [lmap {name terms} $results {list $name [dict get $terms margin]}]] 0]
set negative [lmap {name terms} $results {expr {[dict get $terms margin] < 0 ? $name : [continue]}}]
puts ""
puts [format "leaf flop hold at ff: %d flops, %d macro inputs timed, worst %.3f ns with the %.3f ns margin at %s into %s (estimate)" \
    [dict size $results] $timed [lindex $lowest 1] $sram_margin [lindex $lowest 0] [dict get $results [lindex $lowest 0] pin]]
judge leaves [expr {![llength $off_leaf]}] "[llength $off_leaf] of 16 tile leaf flops not below the leaf buffer of their macro clock pin[expr {[llength $off_leaf] ? ": [join $off_leaf {, }]" : ""}]"
judge slack [expr {![llength $negative]}] [format "worst hold slack %.3f ns with the %.3f ns SRAM margin, %d flops negative%s (estimate)" \
    [lindex $lowest 1] $sram_margin [llength $negative] [expr {[llength $negative] ? ": [join $negative {, }]" : ""}]]

puts "leaf flop hold: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
    exit 1
}
