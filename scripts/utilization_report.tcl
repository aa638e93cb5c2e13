set target 46.0
set tolerance 1.0

# standard cells with taps and macros over the core, fill and decap left out
proc utilization {odb} {
    if {![file exists $odb]} {
        error "$odb does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set block [[$db getChip] getBlock]
    set square [expr {[$block getDbUnitsPerMicron] ** 2}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match *decap* [$master getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            error "[$inst getName] in $odb is not placed"
        }
        set area [expr {[$master getWidth] * [$master getHeight] / double($square)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($square)}]
    if {$macros == 0.0 || $cells == 0.0} {
        error "$odb holds no macros or no standard cells"
    }
    odb::dbDatabase_destroy $db
    return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

lassign [utilization $::env(UTILIZATION_PLACED_ODB)] placed cells macros core_area
puts [format "global placement: %.2f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $placed $cells $macros $core_area]
lassign [utilization $::env(UTILIZATION_SPARES_ODB)] spared cells macros core_area
puts [format "global placement with the spare cells: %.2f%% (cells and taps %.0f um2)" $spared $cells]
lassign [utilization $::env(UTILIZATION_FINAL_ODB)] final cells macros core_area
puts [format "final layout: %.2f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $final $cells $macros $core_area]

if {abs($placed - $target) > $tolerance} {
    puts [format "FAIL utilization at global placement %.2f%%, target %.1f%% within %.1f points" $placed $target $tolerance]
    puts "utilization report: FAIL"
    exit 1
}
puts [format "PASS utilization at global placement %.2f%%, target %.1f%% within %.1f points" $placed $target $tolerance]
puts "utilization report: PASS"
