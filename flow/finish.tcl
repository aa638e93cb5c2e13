set build $::env(FLU_BUILD)

read_db $build/8_antenna.odb

# spare diodes in the filler area
# Every fourth row takes an unconnected diode in the first free gap after each 200 um, so that a
# metal-only change can mend an antenna by connecting one instead of adding a cell.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set pitch [expr {$::env(SPARE_DIODE_PITCH) * [$block getDbUnitsPerMicron]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set used {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_levels [lsort -integer -unique [lmap row [$block getRows] {[$row getBBox] yMin}]]
set diodes 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[lsearch -sorted -integer $row_levels $y] % $::env(SPARE_DIODE_ROWS) != 0} {
        continue
    }
    set spans [lsort -integer -index 0 [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]]
    for {set mark [expr {[$box xMin] + $pitch / 2}]} {$mark < [$box xMax]} {incr mark $pitch} {
        set gap_start [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span span_start span_end
            set start [expr {max($gap_start, [$box xMin] + ($mark - [$box xMin] + $site - 1) / $site * $site)}]
            if {min($span_start, [$box xMax]) - $start >= [$diode getWidth]} {
                set inst [odb::dbInst_create $block $diode spare_fill_diode_$diodes]
                incr diodes
                $inst setOrient [$row getOrient]
                $inst setLocation $start $y
                $inst setPlacementStatus FIRM
                lappend spans [list $start [expr {$start + [$diode getWidth]}]]
                set spans [lsort -integer -index 0 $spans]
                break
            }
            set gap_start [expr {max($gap_start, $span_end)}]
        }
    }
}
puts "spare diodes in the filler area: $diodes"

# filler
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/final.v
write_verilog -include_pwr_gnd -remove_cells $::env(PHYSICAL_CELLS) $build/final_supplies.v

# stream
# The LEF paths in the run-time technology copy are absolute, because KLayout counts relative
# ones from the DEF's folder and drops the signal vias without an error when it misses them.
# Fill shapes go to the kit's fill datatype.
set lyt [open $::env(PLATFORM_DIR)/sky130hd.lyt]
set tech [read $lyt]
close $lyt
set lefs ""
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEFS)] {
    append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $tech $lefs tech
set fills {}
foreach {layer number} {met1 68 met2 69 met3 70 met4 71 met5 72} {
    lappend fills "'$layer.FILL : $number/28'"
}
regsub {(<layer-map>layer_map\()('areaid)} $tech "\\1[join $fills {;}];\\2" tech
set lyt [open $build/final.lyt w]
puts -nonewline $lyt $tech
close $lyt

exec klayout -zz \
    -rd design=flu \
    -rd def_file=$build/final.def \
    -rd tech_file=$build/final.lyt \
    -rd gds_files=[join [concat $::env(SC_GDS) $::env(SRAM_GDS)] ,] \
    -rd out_file=$build/final.gds \
    -r flow/stream_gds.py >@ stdout 2>@ stderr

# picture of the routed layout, supply nets and filler left out
set view {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
}
append view "save_image -resolution 5 [file normalize $::env(ROUTED_IMAGE)]"
gui::show $view false
