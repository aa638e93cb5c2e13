# The first clk_pat group's NAND is moved by a site and released for the placer, every hclk
# spare flop is taken out, and the spare flop of tile 0's port-0 leaf is clocked from the clk_pat
# root instead.
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {expr {[string match spare_clk_pat_*_nand_a [$inst getName]] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $names 0]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 460}] $y

foreach inst [$block getInsts] {
    if {[string match spare_hclk_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        [[$inst findITerm D] getNet] setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

set clock_pin [[$block findInst spare_tile0_port0_flop] findITerm CLK]
$clock_pin disconnect
foreach pin [[$block findInst clk_pat_root] getITerms] {
    if {[$pin isOutputSignal]} {
        $clock_pin connect [$pin getNet]
    }
}

write_db $::env(BAD_ODB)
