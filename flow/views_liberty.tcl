set build $::env(FLU_BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_db $build/final.odb
read_spef $views/flu_$corner.spef

# constraints of the view
# The port drivers and loads are left out. A driving cell on a clock port would be counted into
# every arc of the model, and the model adds the output load of the constraints to its own
# clock-to-output tables, so the top would see the load twice (about 0.1 ns at ss).
set file [open $::env(FUNC_SDC)]
set constraints [regsub -all -line {^(set_driving_cell|set_load) .*$} [read $file] {}]
close $file
set view_sdc $build/reports/flu_func_view_$corner.sdc
set file [open $view_sdc w]
puts $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name flu_$corner -cell_name flu $views/flu_$corner.lib
