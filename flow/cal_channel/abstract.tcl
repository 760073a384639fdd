# LEF abstract of the partition
# Metal1 to Metal5 are closed over the whole die, so that nothing of the top level routes over
# the partition, and TopMetal1 carries the supply pins. A session that writes the abstract
# adds die-sized obstructions first; it never writes its database back.
#
# The default bloat merges the TopMetal1 straps, 22 um apart, into one obstruction over the
# supply pins, so the shapes are written as drawn. Written so, every strap is an obstruction
# as well as a pin, and only its parts outside the pin shapes are kept as obstructions.
proc rect_minus {rect cut} {
    lassign $rect x1 y1 x2 y2
    lassign $cut a1 b1 a2 b2
    if {$a1 >= $x2 || $a2 <= $x1 || $b1 >= $y2 || $b2 <= $y1} {
        return [list $rect]
    }
    set parts {}
    if {$a1 > $x1} {lappend parts [list $x1 $y1 $a1 $y2]}
    if {$a2 < $x2} {lappend parts [list $a2 $y1 $x2 $y2]}
    set left [expr {max($x1, $a1)}]
    set right [expr {min($x2, $a2)}]
    if {$b1 > $y1} {lappend parts [list $left $y1 $right $b1]}
    if {$b2 < $y2} {lappend parts [list $left $b2 $right $y2]}
    return $parts
}

proc write_partition_lef {file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_factor 0 $file

    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set section ""
    set layer ""
    set pin_rects {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} {set section pin}
        if {[regexp {^\s*OBS\s*$} $line]} {set section obs}
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$section eq "pin" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            dict lappend pin_rects $layer [list $x1 $y1 $x2 $y2]
        }
    }
    set out {}
    set section ""
    foreach line $lines {
        if {[regexp {^\s*PIN\s} $line]} {set section pin}
        if {[regexp {^\s*OBS\s*$} $line]} {set section obs}
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
        if {$section eq "obs" && $layer eq "TopMetal1" && [dict exists $pin_rects $layer]
                && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set parts [list [list $x1 $y1 $x2 $y2]]
            foreach cut [dict get $pin_rects $layer] {
                set parts [concat {*}[lmap part $parts {rect_minus $part $cut}]]
            }
            foreach part $parts {
                lappend out "${indent}RECT  [join $part { }] ;"
            }
            continue
        }
        lappend out $line
    }

    # A layer left with no shape loses its line
    set kept {}
    foreach line $out next [lrange $out 1 end] {
        if {[regexp {^\s*LAYER\s} $line] && [regexp {^\s*(LAYER\s|END)} $next]} continue
        lappend kept $line
    }
    set handle [open $file w]
    puts -nonewline $handle [join $kept \n]
    close $handle
}
