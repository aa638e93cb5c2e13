read_db $::env(SPARE_USE_ODB)

set block [ord::get_db_block]
set out $::env(SPARE_USE_OUT)
set compare [expr {[info exists ::env(SPARE_USE_REFERENCE)] && $::env(SPARE_USE_REFERENCE) ne ""}]
set failures 0

proc judge {item passed message} {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $message"
    if {!$passed} {
        incr ::failures
    }
}

proc first {items} {
    if {![llength $items]} {
        return ""
    }
    set text ": [join [lrange $items 0 5] {, }]"
    return [expr {[llength $items] > 6 ? "$text, ..." : $text}]
}

# Net and instance names are compared without the escapes that the database keeps before brackets.
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc net_name {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
            lappend pins $iterm
        }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $pins]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# clock port, driver and clock gates of a clock pin, walked as the spare listing of the flow does
proc clock_path {iterm} {
    set driver -
    set gates {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $driver $gates]
            }
        }
        set output [net_driver $net]
        if {$output eq ""} {
            break
        }
        set inst [$output getInst]
        if {$driver eq "-"} {
            set driver [plain [$inst getName]]
        }
        if {[[$output getMTerm] getName] eq "GCLK"} {
            lappend gates [plain [$inst getName]]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(inv|buf)|__clkdlybuf|__dlygate} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list none $driver $gates]
}

# spare cells
set spares {}
set others {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        dict set spares [plain [$inst getName]] $inst
    } elseif {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        lappend others $inst
    }
}
if {![dict size $spares]} {
    error "$::env(SPARE_USE_ODB) has no spare cell"
}

set listing {}
set flops {}
set counts {tied 0 open 0 used 0}
foreach name [lsort [dict keys $spares]] {
    set inst [dict get $spares $name]
    set cell [[$inst getMaster] getName]
    set group ""
    set tie_net ""
    if {[regexp {^(spare_.*?(?:_\d+|_port\d+))_[a-z]+(?:_[ab])?$} $name -> group]} {
        set tie [$block findInst ${group}_tie]
        if {$tie ne "NULL" && [[$tie findITerm LO] getNet] ne "NULL"} {
            set tie_net [plain [[[$tie findITerm LO] getNet] getName]]
        }
    }

    set pins {}
    set state tied
    foreach iterm [signal_pins $inst] {
        set pin [[$iterm getMTerm] getName]
        set net [net_name $iterm]
        lappend pins $pin=$net
        set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
        if {$pin eq "CLK"} {
            continue
        } elseif {[string match *__diode* $cell]} {
            if {$net ne "-"} {
                set state used
            }
        } elseif {[string match *__conb* $cell]} {
            if {$net ne [expr {$pin eq "LO" ? $tie_net : "-"}] || $tie_net eq ""} {
                set state used
            }
        } elseif {$input ? $net ne $tie_net || $tie_net eq "" : $net ne "-"} {
            set state used
        }
    }
    if {$state eq "tied" && [string match *__diode* $cell]} {
        set state open
    }
    dict incr counts $state

    set clock ""
    if {[$inst findITerm CLK] ne "NULL"} {
        lassign [clock_path [$inst findITerm CLK]] port driver gates
        set clock [format "clock=%s driver=%s %s" $port $driver \
            [expr {[llength $gates] ? "gated([join $gates ,])" : "free-running"}]]
        dict set flops $name [list $port $driver $gates]
    }
    dict set listing $name [list $cell $state $clock $pins]
}

set file [open $out.txt w]
dict for {name entry} $listing {
    lassign $entry cell state clock pins
    puts $file [format "%-32s %-30s %-5s %s%s" $name $cell $state [expr {$clock eq "" ? "" : "$clock "}] [join $pins]]
}
close $file

# connections of every other cell
set file [open ${out}_connections.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $others] {
    set name [plain [$inst getName]]
    foreach iterm [signal_pins $inst] {
        puts $file "$name [[$iterm getMTerm] getName] [net_name $iterm]"
    }
}
close $file

set gated_count [llength [lmap {name flop} $flops {expr {[llength [lindex $flop 2]] ? $name : [continue]}}]]
puts [format "spare use: %s, %d spares (%d tied, %d open diodes, %d used), %d spare flops, %d of them on gated leaves, %d other cells" \
    $::env(SPARE_USE_ODB) [dict size $listing] [dict get $counts tied] [dict get $counts open] [dict get $counts used] \
    [dict size $flops] $gated_count [llength $others]]
dict for {name entry} $listing {
    if {[lindex $entry 1] eq "used"} {
        puts "  used $name [lindex $entry 0] [lindex $entry 2] [join [lindex $entry 3]]"
    }
}
if {!$compare} {
    puts "spare use listing written to $out.txt"
    exit 0
}

# the patch: one line per reconnected cell with the pins it moves
# A pin that its line leaves out must keep its release net, as the clock pin of a used spare flop
# and the low output of a used tie cell do; such pins are listed as kept.
set patch_file $::env(SPARE_USE_PATCH)
set patch {}
set file [open $patch_file]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3} {
        error "$patch_file:$number: unparsed line: $line"
    }
    lassign $words name cell
    set name [plain $name]
    if {[dict exists $patch $name]} {
        error "$patch_file:$number: $name is named twice"
    }
    set pins {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([A-Z][A-Z0-9_]*)=(\S+)$} $word -> pin net] || [dict exists $pins $pin]} {
            error "$patch_file:$number: unparsed pin $word"
        }
        dict set pins $pin [plain $net]
    }
    dict set patch $name [list $cell $pins]
}
close $file

# the release listing and connections
proc read_listing {path} {
    set entries {}
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        dict set entries [lindex $words 0] [lrange $words 1 end]
    }
    close $file
    return $entries
}

proc listed_pins {words} {
    set pins {}
    foreach word $words {
        if {[regexp {^([A-Z][A-Z0-9_]*)=(\S+)$} $word -> pin net]} {
            dict set pins $pin $net
        }
    }
    return $pins
}

set reference $::env(SPARE_USE_REFERENCE)
set released [read_listing $reference.txt]
set current [read_listing $out.txt]
set release_connections {}
set release_nets {}
set file [open ${reference}_connections.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    if {[llength [set words [split $line " "]]] != 3} {
        error "${reference}_connections.txt: unparsed line: $line"
    }
    lassign $words inst pin net
    dict set release_connections "$inst $pin" $net
    dict set release_nets $net 1
}
close $file
dict for {name words} $released {
    foreach net [dict values [listed_pins $words]] {
        dict set release_nets $net 1
    }
}

proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return "NULL"
}

# spares that differ against the spares the patch names
set named_spares [lmap name [dict keys $patch] {expr {[dict exists $spares $name] ? $name : [continue]}}]
set differ {}
foreach name [lsort -unique [concat [dict keys $released] [dict keys $current]]] {
    if {![dict exists $released $name] || ![dict exists $current $name] ||
        [dict get $released $name] ne [dict get $current $name]} {
        lappend differ $name
    }
}
set unnamed [lmap name $differ {expr {$name in $named_spares ? [continue] : $name}}]
set unchanged [lmap name $named_spares {expr {$name in $differ ? [continue] : $name}}]
judge spares [expr {![llength $unnamed] && ![llength $unchanged]}] \
    [format "%d spares differ from the release, %d named by the patch, %d differ unnamed%s, %d named but unchanged%s" \
        [llength $differ] [llength $named_spares] [llength $unnamed] [first $unnamed] [llength $unchanged] [first $unchanged]]

# every patch line against the layout, pins left out against the release
set wrong {}
set kept {}
set patch_nets {}
set new_nets {}
foreach name [dict keys $patch] {
    lassign [dict get $patch $name] cell pins
    dict for {pin net} $pins {
        if {$net ne "-"} {
            dict set patch_nets $net 1
        }
    }
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        lappend wrong "$name (not in the layout)"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$cell ne $master && "sky130_fd_sc_hd__$cell" ne $master} {
        lappend wrong "$name ($master, patch $cell)"
        continue
    }
    set actual {}
    foreach iterm [signal_pins $inst] {
        dict set actual [[$iterm getMTerm] getName] [net_name $iterm]
    }
    foreach pin [dict keys $pins] {
        if {![dict exists $actual $pin]} {
            lappend wrong "$name/$pin (no such pin)"
        }
    }
    dict for {pin have} $actual {
        if {[dict exists $pins $pin]} {
            if {[dict get $pins $pin] ne $have} {
                lappend wrong "$name/$pin on $have, patch [dict get $pins $pin]"
            }
            continue
        }
        if {[dict exists $released $name]} {
            set before [listed_pins [dict get $released $name]]
            set before [expr {[dict exists $before $pin] ? [dict get $before $pin] : "(none)"}]
        } else {
            set before [expr {[dict exists $release_connections "$name $pin"] ? [dict get $release_connections "$name $pin"] : "(none)"}]
        }
        if {$before ne $have} {
            lappend wrong "$name/$pin on $have, left out of the patch, release $before"
        } else {
            lappend kept "$name/$pin=$have"
        }
    }
}
judge nets [expr {![llength $wrong]}] \
    "[dict size $patch] patch lines ([llength $named_spares] spares) against the layout, [llength $wrong] pins differ[first $wrong]"
if {[llength $kept]} {
    puts "  pins left out of the patch and kept as released: [join $kept {, }]"
}

set misnamed {}
foreach net [dict keys $patch_nets] {
    set known [dict exists $release_nets $net]
    if {[string match eco1_* $net] ? $known : !$known} {
        lappend misnamed $net
    } elseif {[string match eco1_* $net]} {
        lappend new_nets $net
    }
}
judge names [expr {![llength $misnamed]}] \
    "[dict size $patch_nets] patch nets, [llength $new_nets] of them new, [llength $misnamed] eco1 nets found in the release or other nets missing from it[first $misnamed]"

# used spare flops on free-running leaves of the clock the patch gives them or leaves them
set bad_clocks {}
set used_flops 0
foreach name $named_spares {
    if {![dict exists $flops $name]} {
        continue
    }
    incr used_flops
    lassign [dict get $flops $name] port driver gates
    set pins [lindex [dict get $patch $name] 1]
    set before [listed_pins [dict get $released $name]]
    set wanted [expr {[dict exists $pins CLK] ? [dict get $pins CLK] : [dict get $before CLK]}]
    set have [net_name [[dict get $spares $name] findITerm CLK]]
    puts [format "  clock of %s: net %s, driver %s, port %s, %s" $name $have $driver $port \
        [expr {[llength $gates] ? "gated by [join $gates {, }]" : "free-running"}]]
    if {$port eq "none" || [llength $gates] || $have ne $wanted} {
        lappend bad_clocks "$name ([expr {[llength $gates] ? "gated by [join $gates ,]" : $port eq "none" ? "no clock port" : "on $have, patch $wanted"}])"
    }
}
judge clocks [expr {![llength $bad_clocks]}] \
    "$used_flops used spare flops, [llength $bad_clocks] not on a free-running leaf of the clock the patch gives them[first $bad_clocks]"

# every other cell keeps its connections outside the patch nets
set changed {}
set moved {}
set compared 0
set seen {}
set file [open ${out}_connections.txt]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line " "] inst pin net
    set key "$inst $pin"
    dict set seen $key 1
    if {![dict exists $release_connections $key]} {
        lappend changed "$key (not in the release)"
        continue
    }
    set before [dict get $release_connections $key]
    if {$net eq $before} {
        incr compared
    } elseif {[dict exists $patch_nets $net]} {
        lappend moved "$key to $net"
    } else {
        lappend changed "$key on $net, release $before"
    }
}
close $file
foreach key [dict keys $release_connections] {
    if {![dict exists $seen $key]} {
        lappend changed "$key (missing)"
    }
}
judge others [expr {![llength $changed]}] \
    [format "%d pins of %d other cells equal to the release, %d moved onto patch nets%s, %d differ otherwise%s" \
        $compared [llength $others] [llength $moved] [first $moved] [llength $changed] [first $changed]]

puts "spare use: [expr {$failures ? "FAIL" : "PASS"}]"
if {$failures} {
    exit 1
}
