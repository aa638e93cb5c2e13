# The trial database connects the nand and the flop as spare_use_bad.gates names them, with the
# flop on a gated FIFO leaf, leaves the named inverter tied, connects the group's XOR, which the
# patch does not name, and moves one input of a FIFO cell to another net.
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]

proc net {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set found [$::block findNet $candidate]
        if {$found ne "NULL"} {
            return $found
        }
    }
    set found [odb::dbNet_create $::block $name]
    $found setSigType SIGNAL
    return $found
}

proc move {inst pin name} {
    set iterm [[$::block findInst $inst] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [net $name]
}

foreach object [list [$block findInst spare_clk_pat_15_nand_a] [$block findInst spare_clk_pat_15_xor] [net spare_clk_pat_15_low]] {
    $object setDoNotTouch 0
}
move spare_clk_pat_15_nand_a A {g_site[0].u_fifo.drop_full_q}
move spare_clk_pat_15_nand_a B {g_site[0].u_fifo.drop_burst_q}
move spare_clk_pat_15_nand_a Y eco1_trial_drop_n
move spare_clk_pat_15_flop_a CLK {g_site[0].u_fifo.entry_clk[0]_root_2533_net}
move spare_clk_pat_15_flop_a D eco1_trial_drop_n
move spare_clk_pat_15_flop_a Q eco1_trial_flag
move spare_clk_pat_15_xor A {g_site[0].u_fifo.clear_q}

set source [net {g_site[0].u_fifo.credit_return}]
set moved ""
foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]]} {
        set moved [$iterm getInst]
        $iterm disconnect
        $iterm connect [net {g_site[0].u_fifo.buffer_full}]
        break
    }
}
if {$moved eq ""} {
    error "no cell reads g_site\[0\].u_fifo.credit_return"
}
puts "moved [$moved getName] from credit_return to buffer_full"
write_db $::env(BAD_ODB)
