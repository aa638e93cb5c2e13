set build $::env(FLU_BUILD)
set mode $::env(VIEW_MODE)
set views $build/views
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    foreach lib $::env(SRAM_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $build/final.odb
foreach corner $corners {
    read_spef -corner $corner $views/flu_$corner.spef
}

# The project's constraints source the sign-off command's SDC procedures for their port budgets,
# which pick the register nearest the mean clock arrival as reference pin. With every corner
# loaded they pick one that is right at all three, and write_sdc keeps it by name, so the written
# file sources nothing.
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $views/flu_$mode.sdc
