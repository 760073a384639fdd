# Balancing of the taps after the tree builder, at the slow corner of the functional mode. The
# leaves below the taps differ in depth, so early taps get buffers in front of them until they
# meet the latest. A tap is judged by its latest flop, not by its mean as at the released
# level: below a tap the flops behind clock gates come a leaf later than the others, and a tap
# balanced on its mean then set the latest sink of the whole tree (run cc1). The leaves below
# the taps are balanced after them.

source [file dirname [info script]]/clock_leaves.tcl

set tap_sinks {}
foreach net $tap_nets {
    dict set tap_sinks [$net getName] [tree_sinks $net]
}
expect_count "flops below the taps" [llength [concat {*}[dict values $tap_sinks]]] $plan_flops

# The aim is the latest tap as the tree builder left it, or the set aim if that is later, so
# that a buffer that overshoots does not raise the aim of the next round.
set latest ""
for {set round 0} {$round < $balance_rounds} {incr round} {
    set lasts {}
    dict for {name pins} $tap_sinks {
        dict set lasts $name [latest_arrival $pins]
    }
    if {$latest eq ""} {
        set latest [tcl::mathfunc::max $tap_balance_aim {*}[dict values $lasts]]
    }
    set added 0
    dict for {name last} $lasts {
        if {$latest - $last < $tap_balance_step} continue
        delay_in_front [[net_driver [$block findNet $name]] findITerm A] $tap_delay_buffer clock_balance_${round}_[incr added]
    }
    puts $summary [format "clock_balance round %d aim %.3f latest %.3f earliest %.3f buffers %d" $round $latest \
        [tcl::mathfunc::max {*}[dict values $lasts]] [tcl::mathfunc::min {*}[dict values $lasts]] $added]
    if {!$added} break
}

# Leaves
set pins [concat {*}[dict values $tap_sinks]]
foreach line [balance_leaves $pins [latest_arrival $pins] leaf_balance] {
    puts $summary "leaf_balance $line"
}
