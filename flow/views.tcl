set build $::env(FLU_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views

set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $build/final.odb

# parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $views/flu_$corner.spef
if {![file exists $views/flu_$corner.spef] || [file size $views/flu_$corner.spef] == 0} {
    error "no parasitics were extracted at $corner"
}
# The timer sees extracted parasitics only once they are read back.
read_spef $views/flu_$corner.spef

# timing view
# The model is written from a copy of the functional constraints without the driving cells,
# because a driving cell on the clock ports would be counted into every arc of the model.
set file [open $::env(FUNC_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set file [open $views/flu_func_view_$corner.sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_sdc $views/flu_func_view_$corner.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name flu_$corner -cell_name flu $views/flu_$corner.lib
file delete $views/flu_func_view_$corner.sdc
