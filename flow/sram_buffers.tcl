# SRAM pin buffers
# An SRAM input whose driver lies more than SRAM_BUFFER_DISTANCE um away gets a buffer beside
# the pin, and so does a read data output with a load that far away. The long net then ends on a
# standard cell, whose slew repair and antenna diodes work as usual. The SRAM inputs have a gate
# area of 0.06 um2, under which a few hundred microns of met3 already break the antenna rule,
# and their view holds no slew table beyond 0.04 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_BUFFER_DISTANCE) * $dbu}]
set sram_buffers 0
proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^clk} [[$iterm getMTerm] getName]]} {
            continue
        }
        set far 0
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            set far [expr {[pin_distance $driver $iterm] > $reach}]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [pin_distance $load $iterm] > $reach} {
                    set far 1
                }
            }
        }
        if {!$far} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set name sram_buffer[incr sram_buffers]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $::env(SRAM_BUFFER_CELL) -load_pins $pin -location $location \
                -buffer_name $name -net_name $name
        } else {
            insert_buffer -buffer_cell $::env(SRAM_BUFFER_CELL) -net [get_nets -of_objects $pin] \
                -location $location -buffer_name $name -net_name $name
        }
    }
}
puts "SRAM pin buffers: $sram_buffers"
