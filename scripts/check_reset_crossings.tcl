# Registers read by the other clock domain must carry no asynchronous clear

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check_reset_crossings: $name is not set"
        exit 2
    }
    return $::env($name)
}

set design [need DESIGN]
set netlist [need NETLIST]
foreach file [list [need TECH_LEF] [need CELL_LEF] [need SRAM_LEF] [need SLOW_LIB] [need SRAM_SLOW_LIB] $netlist] {
    if {![file readable $file]} {
        puts "check_reset_crossings: cannot read $file"
        exit 2
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_verilog $netlist
link_design $design

# Clocks
# Only the clock networks matter here. The mode constraints are left out on
# purpose, because their case analysis would make nets look constant that
# are not tied in the netlist.
set clocks {core_clk axil_clk}
foreach clock $clocks {
    create_clock -name $clock -period 10 [get_ports $clock]
}

# Registers by domain
set registers [all_registers -cells]
foreach clock $clocks {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        dict lappend domain_of [get_full_name $cell] $clock
    }
}
set unclocked {}
foreach cell $registers {
    set name [get_full_name $cell]
    if {![dict exists $domain_of $name] || [llength [dict get $domain_of $name]] != 1} {
        lappend unclocked $name
    }
}
if {[llength $unclocked]} {
    puts "check_reset_crossings: [llength $unclocked] registers are not clocked by exactly one of $clocks:"
    foreach name [lrange $unclocked 0 19] { puts "  $name" }
    exit 2
}

# Asynchronous set and clear pins, by instance
foreach pin [all_registers -async_pins] {
    dict lappend async_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Endpoints in each domain
# Data inputs of registers, without the scan inputs, and the enables of clock
# gates, whose latch samples them on the domain's own clock.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
foreach clock $clocks {
    set pins {}
    foreach pin [all_registers -clock $clock -data_pins] {
        set port [get_property $pin lib_pin_name]
        if {$port in {SCD SCE} || [sta::is_clock $pin]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $async_of $cell] && $pin in [dict get $async_of $cell]} continue
        lappend pins $pin
    }
    foreach gate $gates {
        set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
        if {$clock in [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
            lappend pins [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
        }
    }
    dict set endpoints $clock $pins
}

# Crossing registers
set failures 0
set crossings 0
foreach {from to} [list core_clk axil_clk axil_clk core_clk] {
    set sources {}
    foreach cell [get_fanin -to [dict get $endpoints $to] -flat -only_cells -startpoints_only -trace_arcs all] {
        set name [get_full_name $cell]
        if {[dict exists $domain_of $name] && [dict get $domain_of $name] eq $from} {
            dict set sources $name $cell
        }
    }
    puts "\n$from to $to: [dict size $sources] registers"
    if {![dict size $sources]} {
        puts "check_reset_crossings: no $from register reaches $to, which the design must have"
        exit 2
    }
    incr crossings [dict size $sources]

    foreach name [lsort -dictionary [dict keys $sources]] {
        set type [get_property [dict get $sources $name] ref_name]
        set state "no asynchronous pin"
        set bad 0
        if {[dict exists $async_of $name]} {
            set state {}
            foreach pin [dict get $async_of $name] {
                set port [get_property $pin lib_pin_name]
                set value [sta::pin_sim_logic_value $pin]
                set inactive [expr {[string match *_B $port] || [string match *_N $port] ? 1 : 0}]
                if {$value eq $inactive} {
                    lappend state "$port tied $value"
                } else {
                    set net [get_nets -of_objects $pin]
                    lappend state "$port from [get_full_name $net]"
                    set bad 1
                }
            }
            set state [join $state ", "]
        }
        if {$bad} {
            incr failures
            puts "  FAIL  $type $name  $state"
        } else {
            puts "  ok    $type $name  $state"
        }
    }
}

puts ""
if {$failures} {
    puts "FAIL: $failures of $crossings crossing registers have an asynchronous clear or set"
    exit 1
}
puts "PASS: all $crossings crossing registers are reset through their D input only"
exit 0
