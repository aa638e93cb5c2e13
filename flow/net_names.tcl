# Nets that share a name with an instance get a suffix.
# The clock tree script names each buffer and its output net alike. In a SPEF file an internal
# node of such a net ("name:3") then reads as a pin of the instance, and the reader drops it
# with STA-1652, so the net's parasitics are lost. Renaming changes no connection or wire.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"
