# Routing stage: global route, antenna repair, fill cells and detailed route on Metal1 to Metal5

source [file dirname [info script]]/settings.tcl
set start_db $::env(START_DB)
set timing_modes [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
source [file dirname [info script]]/setup.tcl
set_routing_layers -signal $signal_layers
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports
file mkdir $reports
set summary [open $stage_dir/route.txt w]
set ::clock_tree_built 1
foreach {mode sdc} $timing_modes {
    read_sdc -mode $mode $sdc
}

# Global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The global router writes its congestion report only where it finds congestion, so an old
# one goes first and a missing one means no overflow. The detailed router always writes its
# report, so a missing one is an error.
file delete -force $reports/congestion.rpt $reports/drc.rpt $reports/drc_check.rpt
# A round count of its own keeps the router from ending its rounds early while a track or two
# of overflow is left.
global_route -congestion_iterations $route_congestion_rounds -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
source [file dirname [info script]]/report.tcl

# Overflow, summed over the congested gcell edges of the report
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
set overflow [report_count $reports/congestion.rpt {congestion:([0-9]+)}]
puts $summary "overflow $overflow"
flush $summary

# Detailed routing starts only from a global route with at most a track or two of overflow
# against the adjusted capacity, which leaves free tracks for the detailed router. The
# routed design must then have no violation.
set route_overflow_limit 2
if {$overflow > $route_overflow_limit} {
    error "global route leaves an overflow of $overflow tracks"
}

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

# Fill cells
# Only plain fill cells, because the decap cells break the Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect

# Detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/drc_check.rpt
if {![file exists $reports/drc_check.rpt]} {
    error "the router wrote no report of its violations"
}
puts $summary "drc_violations [report_count $reports/drc_check.rpt {^violation type}]"
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts $summary "antenna_violations $antennas"
close $summary

write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
