# One spare cell is moved by a site and released for the placer, every hclk spare flop is taken
# out, and the spare flop of tile 0's port-0 leaf is clocked from the clk_pat root instead.
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]

set moved [$block findInst spare_clk_pat_01_nand_a]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 460}] $y

foreach inst [$block getInsts] {
    if {[string match spare_hclk_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        odb::dbInst_destroy $inst
    }
}

set clock_pin [[$block findInst spare_tile0_port0_flop] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [$block findNet clk_pat_root]

write_db $::env(BAD_ODB)
