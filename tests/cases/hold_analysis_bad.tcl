# One register that takes its data straight from another register of its clock gets four delay
# cells on its own clock pin. That is a hold miss at ff far beyond any allowance on the clock paths.
read_db $::env(BAD_SOURCE_ODB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

proc is_flop {inst} {
    return [string match sky130_fd_sc_hd__sdfxtp* [[$inst getMaster] getName]]
}

set capture ""
foreach inst [$block getInsts] {
    if {![is_flop $inst] || ![string match g_tile* [$inst getName]]} {
        continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
        set capture $inst
        break
    }
}
if {$capture eq ""} {
    error "no register fed straight from another one"
}

set clock_pin [$capture findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < 4} {incr index} {
    set cell [odb::dbInst_create $block $delay bad_hold_delay$index]
    $cell setLocation {*}[$capture getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block bad_hold_clock$index]
    [$cell findITerm X] connect $net
}
$clock_pin connect $net
puts "capture clock delayed at [$capture getName]"
write_db $::env(BAD_ODB)
