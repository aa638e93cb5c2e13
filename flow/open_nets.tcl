# Nets that extraction finds open: each driver with loads that the slow corner's parasitics
# leave unannotated or partly annotated. The layout of OPEN_NETS_ODB is extracted in a session
# of its own, and each such net is printed as "open net NAME". A report that can't be read
# stops the script with an error.
set build $::env(FLU_BUILD)
set prefix $build/reports/open_nets
file delete -force ${prefix}_ss.spef
exec env EXTRACT_ODB=$::env(OPEN_NETS_ODB) EXTRACT_CORNERS=[list ss max] EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -exit -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr

source flow/corners.tcl
read_db $::env(OPEN_NETS_ODB)
read_spef -corner ss ${prefix}_ss.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated ""
set partial ""
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "the annotation report has no driver counts:\n$annotation"
}
# The report lists the unannotated drivers, then each partly annotated driver with the loads
# that its parasitics miss.
set cut [string first "partially unannotated drivers" $annotation]
set sections [list [string range $annotation 0 $cut] [string range $annotation $cut end]]
set open {}
set counts {}
foreach section $sections {
    set listed 0
    foreach {line name} [regexp -all -inline -line {^ +(\S+)$} $section] {
        incr listed
        if {[llength [get_ports -quiet $name]]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            error "the annotation report names $name, which is neither a port nor a pin"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            dict set open [get_full_name $net] 1
        }
    }
    lappend counts $listed
}
# Every driver that the report counts must be in its list, or the list was not read.
lassign $counts listed_unannotated listed_partial
if {$listed_unannotated != $unannotated || $listed_partial < $partial} {
    error "the annotation report counts $unannotated and $partial drivers and lists $listed_unannotated and $listed_partial names"
}
foreach net [lsort [dict keys $open]] {
    puts "open net $net"
}
puts "open nets: [dict size $open] ($unannotated unannotated and $partial partly annotated drivers)"
