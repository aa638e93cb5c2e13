set odb $::env(HOLD_REPORT_ODB)
set mode $::env(HOLD_REPORT_MODE)
set records $::env(HOLD_REPORT_RECORDS)

# limits
set slack_limit 0.0
set share_limit 8.0

set sdc [dict get {func FUNC_SDC shift SHIFT_SDC} $mode]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]

# parasitics from the routed layout at typical
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    error "$odb has no routed wires to extract"
}
source flow/cut_resistance.tcl
define_process_corner -ext_model_index 0 tt
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
# The timer sees extracted parasitics only once they are read back from a SPEF file.
set spef [file rootname $::env(HOLD_REPORT_ODB)]_hold_report_$::env(HOLD_REPORT_MODE).spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env($sdc)
set_propagated_clock [all_clocks]

set failed 0
proc judge {passed text} {
    upvar failed failed
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set failed 1
    }
}

# hold slack at tt
set paths [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
if {![llength $paths]} {
    error "no hold path is timed in $mode"
}
set worst [get_property [lindex $paths 0] slack]
set total 0.0
set violating 0
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $slack_limit} {
        set total [expr {$total + $slack}]
        incr violating
    }
}
puts [format "%s at tt: %d hold endpoints, worst %.3f ns, total negative %.3f ns, %d below %.3f ns" \
    $mode [llength $paths] $worst $total $violating $slack_limit]
report_checks -path_delay min -group_path_count 10 -format summary
judge [expr {$worst >= $slack_limit}] [format "%s hold slack at tt %.3f ns, limit %.3f ns" $mode $worst $slack_limit]

# area share of the cells that hold repair added
# Each record lists the cells one repair step added; cells that a later step removed are
# no longer in the layout and do not count.
set listed {}
foreach record $records {
    set file [open $record]
    foreach line [split [read $file] \n] {
        if {[llength $line] == 2} {
            dict set listed [lindex $line 0] 1
        } elseif {[string trim $line] ne ""} {
            error "$record: unreadable line: $line"
        }
    }
    close $file
}
set square [expr {[$block getDbUnitsPerMicron] ** 2}]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spare_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $listed [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold cells: %d of %d listed, %.0f um2 of %.0f um2 of standard cells, %d spare cells left out" \
    $hold_cells [dict size $listed] $hold_area $cell_area $spare_cells]
judge [expr {$share <= $share_limit}] [format "hold cell area %.2f%%, limit %.1f%%" $share $share_limit]

if {$failed} {
    puts "hold report: FAIL"
    exit 1
}
puts "hold report: PASS"
