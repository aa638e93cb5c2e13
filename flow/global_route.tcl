set build $::env(FLU_BUILD)

source flow/corners.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
# Repair sees scan_en and test_mode free, as placement does, so that the scan paths between
# registers of one clock get hold repair too; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_clock_uncertainty -hold [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}] [get_pins *u_sram/clk*]

source flow/route_layers.tcl

# global route
# The overflow that the extra iterations leave sits mostly in the blocked cells at the SRAM
# pins, where only the detailed router's pin access can place the wires, so it is allowed here
# and the detailed route must end clean instead.
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion \
    -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on global-route parasitics
set block [ord::get_db_block]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair_design.rpt

# antennas, against the SRAM pins' gate area too
# Congestion is allowed here as in the global route; without it each round of diodes ran the
# router's iterations again over the nets that it touched. The diodes load their nets, so slew
# is repaired once more after them.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair_antennas.rpt

# setup, then hold, last, so that no later repair speeds up a path that hold repair padded
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization $::env(MAX_UTILIZATION)
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization $::env(MAX_UTILIZATION) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set record [open $build/reports/hold_cells_route.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $record
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair_timing.rpt

# diodes for the nets of the new buffers
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(GRT_ANTENNA_MARGIN) -allow_congestion
check_antennas -report_file $build/reports/global_route_antennas.txt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max > $build/reports/global_route_timing.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/global_route_electrical.txt
report_worst_slack -min >> $build/reports/global_route_timing.txt
report_tns >> $build/reports/global_route_timing.txt
write_db $build/7_global_route.odb

