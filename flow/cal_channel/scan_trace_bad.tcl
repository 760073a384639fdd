# The scan chain trace on a placed design with one chain cut: the scan input of the 100th flop
# of chain 2 is left open, and the trace must stop there.

source [file dirname [info script]]/settings.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
source [file dirname [info script]]/queries.tcl
source [file dirname [info script]]/scan_trace.tcl

set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set count 0} {$count < 100} {incr count} {
    lassign [lindex [scan_successor $net] 0] kind next
    set net [[[$next getInst] findITerm Q] getNet]
}
lassign [lindex [scan_successor $net] 0] kind next
$next disconnect
trace_scan_chains
