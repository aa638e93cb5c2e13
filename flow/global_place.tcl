source flow/corners.tcl
read_db $::env(FLU_BUILD)/3_scan.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# record path seeds
# The flops of the record FIFOs' output stages and of the arbiter are set in rows west of the
# record macros at their mid-height and held there while the placer runs, so that the grant
# loop through the stages stays local and every path to or from a FIFO crosses the record band
# once. The placer's regions were tried first and diverged (GPL-0305). The stages' other cells
# follow their flops, and all of them are free again for legalization and repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record_low [[$block findInst u_record_buffer.u_ram_low.u_sram] getBBox]
set record_high [[$block findInst u_record_buffer.u_ram_high.u_sram] getBBox]
lassign $::env(RECORD_FENCE) fence_width fence_height fence_gap
set fence_urx [expr {[$record_low xMin] - round($fence_gap * $dbu)}]
set fence_llx [expr {$fence_urx - round($fence_width * $dbu)}]
set middle [expr {([$record_low yMax] + [$record_high yMin]) / 2}]
set fence_lly [expr {$middle - round($fence_height * $dbu / 2)}]
set seeds {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_arbiter|u_dump_stage|g_site\\\[\d\\\]\.u_stage)\.} [$inst getName]]} {
        lappend seeds $inst
    }
}
if {![llength $seeds]} {
    error "no arbiter or stage flops found for the record path seeds"
}
set seeds [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $seeds]
set row_pitch [expr {2 * 2720}]
set rows [expr {int($fence_height * $dbu / $row_pitch)}]
set columns [expr {int(ceil([llength $seeds] / double($rows)))}]
set column_pitch [expr {int($fence_width * $dbu / $columns)}]
foreach inst $seeds index [lsearch -all $seeds *] {
    set x [expr {$fence_llx + ($index / $rows) * $column_pitch}]
    set y [expr {$fence_lly + ($index % $rows) * $row_pitch}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
puts "record path seeds: [llength $seeds] flops in $columns columns"

# Timing-driven and routability-driven modes each cost several times the plain run at this size,
# so they are settings, used when the placed slack or congestion asks for them.
set modes {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend modes -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend modes -routability_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$modes
foreach inst $seeds {
    $inst setPlacementStatus PLACED
}

write_db $::env(FLU_BUILD)/4_global_place.odb
