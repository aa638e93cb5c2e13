set build $::env(FLU_BUILD)

# Antenna rounds on the detailed route that flow/route.tcl saved.
read_db $build/7_1_route.odb
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source flow/route_layers.tcl
source flow/clip_edge_ends.tcl

# Diodes added after detailed routing need another routing pass each.
# The global router inside antenna repair stopped with GRT-0183 (heap underflow) on a net next to
# the trunks while they kept their rule, so the rule is taken off the routed trunks first; their
# wires keep the double width and spacing that the detailed route gave them.
set round 0
# Each round's check is kept as reports/route_antennas_ROUND.txt.
while {[check_antennas -report_file $build/reports/route_antennas_$round.txt] && $round < 3} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -allow_congestion
    global_connect
    foreach end [extend_clip_edge_ends] {
        puts "cut wire end extended: $end"
    }
    detailed_route \
        -output_drc $build/reports/route_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
    incr round
}

write_db $build/7_route.odb
