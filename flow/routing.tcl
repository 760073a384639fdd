# Global and detailed routing steps, shared by the routing and closure stages

# Overflow or violations, summed over the lines of a report
# A pattern with a group adds up its numbers, one without counts the lines that match.
proc report_count {file pattern} {
    set count 0
    if {![file exists $file]} {
        return 0
    }
    set report [open $file]
    foreach line [split [read $report] \n] {
        set found [regexp -inline $pattern $line]
        if {[llength $found] > 1} {
            incr count [lindex $found 1]
        } elseif {[llength $found]} {
            incr count
        }
    }
    close $report
    return $count
}

# Global route
# The global router writes its congestion report only where it finds congestion, so an old
# one goes first and a missing one means no overflow. A round count of its own keeps the
# router from ending its rounds early while a track or two of overflow is left.
proc route_globally {reports summary} {
    global layer_adjustments route_congestion_rounds route_overflow_limit global_route_options
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    file delete -force $reports/congestion.rpt
    global_route -congestion_iterations $route_congestion_rounds -congestion_report_file $reports/congestion.rpt \
        {*}$global_route_options -verbose
    set overflow [report_count $reports/congestion.rpt {congestion:([0-9]+)}]
    puts $summary "overflow $overflow"
    flush $summary
    if {$overflow > $route_overflow_limit} {
        error "global route leaves an overflow of $overflow tracks"
    }
}

# Antennas, fill cells and detailed route
# Only plain fill cells, because the decap cells break the Metal1 spacing rule M1.b. The
# detailed router always writes its report, so a missing one is an error, and the routed
# design must have no violation.
proc route_in_detail {reports summary} {
    global antenna_diode antenna_margin fill_cells
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_placement -verbose
    filler_placement $fill_cells
    global_connect
    file delete -force $reports/drc.rpt $reports/drc_check.rpt
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    detailed_route -check_only -output_drc $reports/drc_check.rpt
    if {![file exists $reports/drc_check.rpt]} {
        error "the router wrote no report of its violations"
    }
    puts $summary "drc_violations [report_count $reports/drc_check.rpt {^violation type}]"
    puts $summary "antenna_violations [check_antennas -report_file $reports/antenna.rpt]"
}
