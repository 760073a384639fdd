# Antenna diodes at the partitions
#
# The router's antenna repair sees a partition only through its LEF, while the kit's deck reads
# the merged GDS, where a long top wire into a partition input charges gates inside it, and one
# from a partition output reaches the top's gates through a driver that only the partition's
# upper metal joins. Each partition input therefore gets a diode just outside the partition
# at its pin, and each gate input that a partition output drives a diode beside its cell. A
# net that already has its diode keeps it, so the step can be repeated after repairs have
# added cells. A pin still on a clock port's net waits for its clock tree, which gives it a
# leaf net of its own. Returns the count added, and leaves a summary line in
# partition_antenna_line.
proc protect_partition_pins {} {
    global block channel_master antenna_diode dbu partition_antenna_line
    set diode_master [[ord::get_db] findMaster $antenna_diode]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set added 0
    set partition_inputs 0
    set driven_gates 0

    # Diodes already on each net, by the cell that they stand beside
    set guarded {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $antenna_diode} continue
        if {![regexp {^partition_antenna_(.+)$} [$inst getName] -> owner]} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict set guarded [$net getName] $owner 1
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $channel_master} continue
        set box [$inst getBBox]

        # Inputs along each edge, in order, so that neighbouring diodes go to different rows:
        # the top pins stand 2.4 um apart, and diodes in one row took the Metal1 tracks above
        # the partition.
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] core_clk] >= 0} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                error "pin [[$iterm getMTerm] getName] of partition [$inst getName] has no place"
            }
            lappend inputs [list $x $y $iterm]
        }
        set order 0
        foreach input [lsort -integer -index 0 $inputs] {
            lassign $input x y iterm
            set net [$iterm getNet]
            incr partition_inputs
            set rows [expr {2 + [incr order] % 3}]
            set owner [diode_name [$inst getName] [[$iterm getMTerm] getName]]
            if {[dict exists $guarded [$net getName] $owner]} continue
            # Below a bottom-edge pin, above any other
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $rows * $row_height}]
            } else {
                set y [expr {[$box yMax] + $rows * $row_height}]
            }
            add_diode $diode_master $net $owner $x $y
            incr added
        }

        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set gate [$load getInst]
                    if {[[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq $antenna_diode} continue
                    incr driven_gates
                    set owner [diode_name [$gate getName] [[$load getMTerm] getName]]
                    if {[dict exists $guarded [$net getName] $owner]} continue
                    lassign [$gate getLocation] x y
                    add_diode $diode_master $net $owner $x $y
                    incr added
                }
            }
        }
    }
    if {!$partition_inputs || !$driven_gates} {
        error "$partition_inputs partition inputs and $driven_gates gates driven by partitions"
    }
    set partition_antenna_line "partition_antennas inputs $partition_inputs driven_gates $driven_gates added $added"
    return $added
}

# Diode names carry their cell and pin, with plain characters only
proc diode_name {inst pin} {
    return [string map {\\ "" . _ / _ [ _ ] _ $ _} "${inst}_$pin"]
}

proc add_diode {master net owner x y} {
    global block
    # A diode whose gate now hangs on another net, behind a repair buffer, follows it there.
    set diode [$block findInst partition_antenna_$owner]
    if {$diode ne "NULL"} {
        [$diode findITerm A] disconnect
    } else {
        set diode [odb::dbInst_create $block $master partition_antenna_$owner]
    }
    # A net held against repair, such as a branch of the scan_en tree, still takes its diode.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation [expr {round($x)}] [expr {round($y)}]
    $diode setPlacementStatus PLACED
}
