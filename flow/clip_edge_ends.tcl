proc pin_shapes {iterm layer} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} {
                continue
            }
            set left [$shape xMin]
            set bottom [$shape yMin]
            set right [$shape xMax]
            set top [$shape yMax]
            switch [$inst getOrient] {
                R0 { lappend shapes [list [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]] }
                MX { lappend shapes [list [expr {$x + $left}] [expr {$y + $height - $top}] [expr {$x + $right}] [expr {$y + $height - $bottom}]] }
                MY { lappend shapes [list [expr {$x + $width - $right}] [expr {$y + $bottom}] [expr {$x + $width - $left}] [expr {$y + $top}]] }
                R180 { lappend shapes [list [expr {$x + $width - $right}] [expr {$y + $height - $top}] [expr {$x + $width - $left}] [expr {$y + $height - $bottom}]] }
                default { error "[$inst getName] has orientation [$inst getOrient]" }
            }
        }
    }
    return $shapes
}

proc in_own_pin {net layer x y} {
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        foreach shape [pin_shapes $iterm $layer] {
            lassign $shape left bottom right top
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                return 1
            }
        }
    }
    return 0
}

# The detailed router cuts each wire at the edges of its clips, which lie on gcell lines, and
# leaves the cut end without extension. An incremental route clips on the same lines, and a
# cut end inside a pin of its own net makes the clip on that side take the pin. When every
# access point of the pin lies across the edge, the route stops with DRT-1231. Each such end
# gets the default extension of half the wire width, which the other half of the cut wire
# already covers, so that no shape changes.
proc extend_clip_edge_ends {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set edge_x [dict create]
    set edge_y [dict create]
    foreach x [$grid getGridX] {
        dict set edge_x $x 1
    }
    foreach y [$grid getGridY] {
        dict set edge_y $y 1
    }
    set extended {}
    foreach name [lsort [lmap net [$block getNets] {$net getName}]] {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }

        # wire as paths, points and vias
        set items {}
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set kind [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$kind == $odb::dbWireDecoder_PATH} {
                lappend items [list path [$decoder getLayer] [$decoder getWireType]]
            } elseif {$kind == $odb::dbWireDecoder_POINT} {
                lappend items [concat point [$decoder getPoint] -1]
            } elseif {$kind == $odb::dbWireDecoder_POINT_EXT} {
                lappend items [concat point [$decoder getPoint_ext]]
            } elseif {$kind == $odb::dbWireDecoder_TECH_VIA} {
                lappend items [list via [$decoder getTechVia]]
            } else {
                set items {}
                break
            }
        }
        if {![llength $items]} {
            continue
        }

        # segments
        set segments {}
        set previous {}
        set index 0
        foreach item $items {
            switch [lindex $item 0] {
                path {
                    set layer [lindex $item 1]
                    set previous {}
                }
                point {
                    if {[llength $previous]} {
                        lappend segments [concat $layer $previous [lrange $item 1 2] $index]
                    }
                    set previous [concat [lrange $item 1 2] $index]
                }
                via {
                    set previous {}
                }
            }
            incr index
        }

        # cut ends inside an own pin
        set edits [dict create]
        foreach segment $segments {
            lassign $segment layer x1 y1 index1 x2 y2 index2
            set half [expr {[$layer getWidth] / 2}]
            foreach {x y index far_x far_y} [list $x1 $y1 $index1 $x2 $y2 $x2 $y2 $index2 $x1 $y1] {
                if {[lindex $items $index 3] != 0} {
                    continue
                }
                if {!($y1 == $y2 && [dict exists $edge_x $x]) && !($x1 == $x2 && [dict exists $edge_y $y])} {
                    continue
                }
                set outer_x [expr {$x + $half * (($x > $far_x) - ($x < $far_x))}]
                set outer_y [expr {$y + $half * (($y > $far_y) - ($y < $far_y))}]
                set covered 0
                foreach other $segments {
                    lassign $other other_layer other_x1 other_y1 - other_x2 other_y2
                    if {$other ne $segment && $other_layer eq $layer
                            && min($other_x1, $other_x2) <= min($x, $outer_x) && max($other_x1, $other_x2) >= max($x, $outer_x)
                            && min($other_y1, $other_y2) <= min($y, $outer_y) && max($other_y1, $other_y2) >= max($y, $outer_y)} {
                        set covered 1
                        break
                    }
                }
                if {$covered && [in_own_pin $net $layer $x $y]} {
                    dict set edits $index $half
                    lappend extended [list $name [$layer getName] $x $y]
                }
            }
        }
        if {![dict size $edits]} {
            continue
        }

        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set index 0
        foreach item $items {
            switch [lindex $item 0] {
                path {
                    $encoder newPath [lindex $item 1] [lindex $item 2]
                }
                point {
                    lassign $item - x y extension
                    if {[dict exists $edits $index]} {
                        set extension [dict get $edits $index]
                    }
                    if {$extension < 0} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $extension
                    }
                }
                via {
                    $encoder addTechVia [lindex $item 1]
                }
            }
            incr index
        }
        $encoder end
    }
    return $extended
}
