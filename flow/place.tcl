set build $::env(FLU_BUILD)

source flow/corners.tcl
read_db $build/4_spares.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow*}]

# delay cells are kept for hold repair after the clock tree
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# port buffers
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_2 \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# The scan enable and test mode nets reach every flop and reset synchronizer. Under case analysis
# repair would leave them unbuffered, so it sees them free here; the sign-off modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]

source flow/sram_buffers.tcl

# slew, capacitance and fanout at both corners
# The margins leave room for the detours and antenna diodes of the routed nets, which the
# first routed layout showed up to 1.5 ns of slew at ss on nets that passed here.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_connect

# setup at both corners, clocks still ideal
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_utilization 70
detailed_placement
global_connect
check_placement -verbose

write_db $build/5_place.odb

# per-clock summary at the slow corner
estimate_parasitics -placement
set report [open $build/reports/place_timing.txt w]
foreach clock {clk_pat clk_drain hclk} {
    set paths [find_timing_paths -path_group $clock -path_delay max -scenes ss -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq ""} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    puts $report [format "%-10s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d of %d" \
        $clock $worst $total $failing [llength $paths]]
}

# cell area and utilization, taps and macros counted as the floorplan counts them
set block [ord::get_db_block]
set square [expr {[$block getDbUnitsPerMicron] ** 2}]
set cells 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
puts $report [format "cells %d, cell area %.0f um2, utilization %.2f%%" $cells $cell_area \
    [expr {100.0 * ($cell_area + $fixed_area) / ([$core dx] * [$core dy] / double($square))}]]
close $report

# worst paths of each clock, for the RTL owners
file delete $build/reports/place_paths.txt
foreach clock {clk_pat clk_drain hclk} {
    report_checks -path_group $clock -path_delay max -corner ss -group_path_count 10 \
        -endpoint_path_count 1 -format summary >> $build/reports/place_paths.txt
    report_checks -path_group $clock -path_delay max -corner ss -group_path_count 3 \
        -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $build/reports/place_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt
