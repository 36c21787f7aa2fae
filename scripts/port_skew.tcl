# ==============================================================================
# port_skew.tcl   Clock arrival and skew of the port registers
# ==============================================================================

source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)

set skew_limit_ps 30
set corners       {slow fast}
set port_groups   {
    key {key_valid key_data[*]}
    res {res_valid res_data[*]}
    evt {evt_valid evt_ready evt_data[*]}
}

# ------------------------------------------------------------------------------
# Database, libraries and constraints
# ------------------------------------------------------------------------------
read_db $::env(SKEW_DB)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $libs($corner) { read_liberty -corner $corner $lib }
}

# Functional mode, with the budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
foreach {layer resistance} $m8_m9_rc { set_layer_rc -layer $layer -resistance $resistance }
set_wire_rc -clock -layer $clock_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# The arrival of a rising edge at a flop's clock pin, midway between its early
# and late figure, in ps after the edge at the clock port.
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    expr {($early + $late) / 2.0}
}

set clock_pins {}
foreach cell [concat [get_cells -quiet -filter "ref_name =~ SDF*"] [get_cells -quiet -filter "ref_name =~ DFF*"]] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { dict set clock_pins [get_full_name $cell] $pin }
    }
}
set flops [dict keys $clock_pins]
if {![llength $flops]} { error "no flip-flops in $::env(SKEW_DB)" }

foreach corner $corners {
    set sum 0.0
    foreach flop $flops {
        set arrival($corner,$flop) [clock_arrival [dict get $clock_pins $flop] $corner]
        set sum [expr {$sum + $arrival($corner,$flop)}]
    }
    set mean($corner) [expr {$sum / [llength $flops]}]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
set port_registers {}
foreach {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {[dict exists $clock_pins $name] && ![dict exists $port_registers $name]} { dict set port_registers $name $group }
        }
    }
}
if {![dict size $port_registers]} { error "no registers on the key, result and event ports" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(SKEW_REPORT) w]
puts $report "Clock arrival of the port registers in $::env(SKEW_DB), placement parasitics"
puts $report ""
puts $report [format "%-8s %10s %10s" corner "mean (ps)" "flops"]
foreach corner $corners {
    puts $report [format "%-8s %10.1f %10d" $corner $mean($corner) [llength $flops]]
}
puts $report ""
puts $report [format "%-5s %-56s %-7s %12s %12s" port register corner "arrival (ps)" "offset (ps)"]

set worst_offset  0.0
set worst_arrival 0.0
set misses 0
foreach corner $corners {
    foreach name [lsort [dict keys $port_registers]] {
        set offset [expr {$arrival($corner,$name) - $mean($corner)}]
        set flag [expr {abs($offset) > $skew_limit_ps ? "  over" : ""}]
        if {$flag ne ""} { incr misses }
        puts $report [format "%-5s %-56s %-7s %12.1f %12.1f%s" [dict get $port_registers $name] $name $corner \
            $arrival($corner,$name) $offset $flag]
        set worst_offset  [expr {max($worst_offset, abs($offset))}]
        set worst_arrival [expr {max($worst_arrival, $arrival($corner,$name))}]
    }
}
puts $report ""
puts $report [format "%d port registers, %d arrivals more than %d ps from the mean" \
    [dict size $port_registers] $misses $skew_limit_ps]
close $report

puts [format "%d port registers: worst offset from the mean %.1f ps (limit %d), latest arrival %.1f ps" \
    [dict size $port_registers] $worst_offset $skew_limit_ps $worst_arrival]
foreach corner $corners { puts [format "%-8s mean clock arrival %.1f ps" $corner $mean($corner)] }
puts [format "FIGURE port_skew_ps %.1f" $worst_offset]
puts [format "FIGURE insertion_delay_ps %.1f" $worst_arrival]
if {$misses} { error "$misses port register arrivals more than $skew_limit_ps ps from the mean" }
