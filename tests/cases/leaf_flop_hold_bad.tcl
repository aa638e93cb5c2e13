# Tile 0's port-0 leaf flop is clocked straight from the output of the leaf inverter of tile 7's
# port-1 pin, so it leaves its own leaf and launches well ahead of its macro's clock.
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {g_tile\\?\[7\\?\]} [$inst getName]]} {
        set macro $inst
    }
}
if {$macro eq ""} {
    error "no macro of tile 7"
}

set net [[$macro findITerm clk1] getNet]
set leaf ""
while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {[regexp {_leaf\d+$} [$inst getName]]} {
        set leaf $inst
        break
    }
    set net [[$inst findITerm A] getNet]
}
if {$leaf eq ""} {
    error "no leaf buffer above tile 7's clk1"
}

set clock_pin [[$block findInst spare_tile0_port0_flop] findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$leaf findITerm Y] getNet]
puts "spare_tile0_port0_flop clocked from [$leaf getName]"
write_db $::env(BAD_ODB)
