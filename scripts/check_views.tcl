# ==============================================================================
# check_views.tcl   Timing models against the netlist in a top level
# ==============================================================================
# Run by scripts/views.mk through the layout tool, with VIEWS_STEP (clock,
# model, then netlist), VIEWS_CORNER and the files that views.mk names. Each
# session loads one corner only.

source flow/settings.tcl
set_thread_count $::env(CHECK_THREADS)

set corner  $::env(VIEWS_CORNER)
set step    $::env(VIEWS_STEP)
set out_dir $::env(VIEWS_OUT)
file mkdir $out_dir

# Model against netlist, in ps (doc/integration.rst section 5)
set tolerance 1.0

# Functional port groups: direction, budget (ps) and ports
set groups {
    key       {input  336 {key_valid key_data*}}
    rst_n     {input  336 {rst_n}}
    evt_ready {input  462 {evt_ready}}
    res       {output 378 {res_valid res_data*}}
    evt       {output 462 {evt_valid evt_data*}}
}
set figure_names {setup "setup slack" hold "hold slack" late "clock-to-output, late" early "clock-to-output, early"}

proc group_ports {group ports} {
    global groups
    set found {}
    foreach port $ports {
        foreach pattern [lindex [dict get $groups $group] 2] {
            if {[string match $pattern $port]} { lappend found $port; break }
        }
    }
    lsort -dictionary $found
}

proc read_dict {path} {
    set file [open $path]
    set value [read $file]
    close $file
    return $value
}

proc write_dict {path value} {
    set file [open $path w]
    puts $file $value
    close $file
}

proc paths {args} { find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1 }

proc extreme {ends property pick} {
    if {![llength $ends]} { return "" }
    tcl::mathfunc::$pick {*}[lmap end $ends { get_property $end $property }]
}

# Clock-to-output from the arrivals at the pins, since the worst-slack path to
# a capture register need not be the latest one.
proc output_arrival {pins side} {
    set pick [expr {$side eq "max" ? "max" : "min"}]
    set times {}
    foreach pin $pins {
        foreach edge {rise fall} {
            set time [get_property $pin arrival_${side}_$edge]
            if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
        }
    }
    if {![llength $times]} { return "" }
    tcl::mathfunc::$pick {*}$times
}

# Rising clock arrival at a register, midway between early and late
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc register_pins {ports pin} {
    global registers
    get_pins [lmap port $ports { string cat [dict get $registers $port] / $pin }]
}

# Report lines and verdicts
set misses 0
set lines {}
proc line {args} { global lines; lappend lines [format {*}$args] }
proc verdict {name figure good} {
    global misses
    line "%-44s %-36s %s" $name $figure [expr {$good ? "ok" : "MISS"}]
    if {!$good} { incr misses }
}
proc finish {report} {
    global lines misses corner step
    line "VIEWS %s %s %s" [string toupper $step] [string toupper $corner] [expr {$misses ? "FAIL: $misses misses" : "PASS"}]
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
    exit [expr {$misses ? 1 : 0}]
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $libs($corner) { read_liberty $lib }

switch $step {
    clock - netlist {
        foreach lef $macro_lefs { read_lef $lef }
        read_verilog $::env(VIEWS_NETLIST)
        link_design flt_top
        read_spef $::env(VIEWS_SPEF)
    }
    model {
        read_lef $::env(VIEWS_LEF)
        read_liberty $::env(VIEWS_LIB)
        read_verilog $::env(VIEWS_TOP)
        link_design flt_views_top
    }
    default { error "VIEWS_STEP $step: clock, model or netlist" }
}

# ------------------------------------------------------------------------------
# Block constraints
# ------------------------------------------------------------------------------
# The clock, its uncertainty and the derates come from the handed-off
# constraints. Their port delays and loads give way to the top-level
# registers, and any command not listed stops the check. The model's delays
# are nominal and its checks already hold the block's derates, so the derates
# scale the model's clock-to-output as they would a top level's cell.
set kept    {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate}
set dropped {current_design set_load set_input_delay set_output_delay set_driving_cell set_input_transition}
if {$step eq "model"} { lappend dropped set_case_analysis } else { lappend kept set_case_analysis }

set file [open $::env(VIEWS_SDC)]
set command ""
while {[gets $file source_line] >= 0} {
    append command $source_line "\n"
    if {[string index $source_line end] eq "\\" || ![info complete $command]} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    regexp {^(\S+)} $text -> name
    if {$name in $kept} {
        eval $text
    } elseif {$name ni $dropped} {
        error "$::env(VIEWS_SDC): $name not understood"
    }
}
close $file
if {![llength [get_clocks -quiet clk]]} { error "$::env(VIEWS_SDC): no clock clk" }

# ==============================================================================
# Clock step
# ==============================================================================
# The port registers' mean clock arrival becomes the clock latency of the
# top-level registers, since the model carries the block's insertion delay.
if {$step eq "clock"} {
    set ports [lmap port [get_ports *] { get_full_name $port }]
    set port_registers {}
    foreach group [dict keys $groups] {
        set members [get_ports [group_ports $group $ports]]
        if {[lindex [dict get $groups $group] 0] eq "input"} {
            set cells [get_fanout -from $members -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $members -startpoints_only -only_cells]
        }
        foreach cell $cells {
            if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                dict set port_registers [get_full_name $cell] [get_pins [get_full_name $cell]/CLK]
            }
        }
    }
    if {![dict size $port_registers]} { error "no port registers in $::env(VIEWS_NETLIST)" }
    set total 0.0
    dict for {name pin} $port_registers { set total [expr {$total + [clock_arrival $pin]}] }
    set mean_arrival [expr {$total / [dict size $port_registers]}]
    write_dict $out_dir/clock_$corner.txt [list mean_arrival $mean_arrival port_registers [dict size $port_registers]]
    puts [format "%s: %d port registers, mean clock arrival %.1f ps" $corner [dict size $port_registers] $mean_arrival]
    exit 0
}

set mean_arrival [dict get [read_dict $out_dir/clock_$corner.txt] mean_arrival]

# ==============================================================================
# Model step
# ==============================================================================
if {$step eq "model"} {
    # The block's ports and the top-level register on each
    set directions {}
    set registers {}
    foreach pin [get_pins u_flt/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        dict set directions $port $direction
        dict set registers $port [expr {$direction eq "input" ? "launch" : "capture"}]_[regsub {\[(\d+)\]$} $port {_\1}]
    }

    set_case_analysis 0 [get_pins launch_scan_en/QN]
    set_clock_latency $mean_arrival [get_pins {launch_*/CLK capture_*/CLK}]

    line "Model %s in the top level, registers clocked %.1f ps after the block's clock pin" \
        $::env(VIEWS_LIB) $mean_arrival

    # --------------------------------------------------------------------------
    # Pins and arcs
    # --------------------------------------------------------------------------
    set lef_pins {}
    foreach mterm [[[ord::get_db] findMaster flt_top] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    set model_pins [dict merge {clk input} $directions]
    set differing {}
    foreach name [lsort -dictionary [dict keys [dict merge $lef_pins $model_pins]]] {
        set in_lef   [expr {[dict exists $lef_pins $name] ? [dict get $lef_pins $name] : "none"}]
        set in_model [expr {[dict exists $model_pins $name] ? [dict get $model_pins $name] : "none"}]
        if {$in_lef ne $in_model} { lappend differing "$name: $in_lef in the LEF, $in_model in the model" }
    }
    verdict "model pins match the abstract" "[dict size $model_pins] pins, [llength $differing] differ" \
        [expr {![llength $differing]}]
    foreach difference [lrange $differing 0 9] { line "    %s" $difference }

    # Pins with setup and hold checks, or with late and early clock-to-output;
    # the netlist step holds them against the ports that the netlist times.
    set timed {}
    foreach side {max min} {
        foreach end [paths -to [get_pins u_flt/*] -path_delay $side] {
            dict set timed [get_property [get_property $end endpoint] lib_pin_name] $side 1
        }
        foreach end [paths -to [get_pins capture_*/D] -path_delay $side] {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                if {[get_full_name [get_property $pin instance]] eq "u_flt"} {
                    dict set timed [get_property $pin lib_pin_name] $side 1
                }
            }
        }
    }

    # --------------------------------------------------------------------------
    # Figures and port conditions
    # --------------------------------------------------------------------------
    # The netlist step is driven as the model is: the registers' arrival and
    # slew at each input pin, and the register's pin as each output's load.
    set figures {}
    foreach group [dict keys $groups] {
        set ports [group_ports $group [dict keys $directions]]
        if {[lindex [dict get $groups $group] 0] eq "input"} {
            set clocks [register_pins $ports CLK]
            dict set figures $group setup [extreme [paths -from $clocks -path_delay max] slack min]
            dict set figures $group hold  [extreme [paths -from $clocks -path_delay min] slack min]
        } else {
            set pins [get_pins [lmap port $ports { string cat u_flt/ $port }]]
            dict set figures $group late  [output_arrival $pins max]
            dict set figures $group early [output_arrival $pins min]
        }
    }

    set conditions {}
    dict for {port direction} $directions {
        set pin [get_pins u_flt/$port]
        set target "\[get_ports {$port}\]"
        if {$direction eq "input" && $port ne "scan_en"} {
            foreach side {max min} {
                foreach edge {rise fall} {
                    lappend conditions [format "set_input_delay -clock clk -%s -%s %.4f %s" $edge $side \
                        [get_property $pin arrival_${side}_$edge] $target]
                    lappend conditions [format "set_input_transition -%s -%s %.4f %s" $edge $side \
                        [get_property $pin slew_${side}_$edge] $target]
                }
            }
        } elseif {$direction eq "output"} {
            set load [get_property [get_property [register_pins $port D] liberty_port] capacitance]
            lappend conditions [format "set_load -pin_load %.5f %s" $load $target]
            lappend conditions "set_output_delay -clock clk 0 $target"
        }
    }
    set file [open $out_dir/conditions_$corner.sdc w]
    puts $file [join $conditions "\n"]
    close $file
    write_dict $out_dir/model_$corner.txt [list figures $figures timed $timed]

    # --------------------------------------------------------------------------
    # Port budgets
    # --------------------------------------------------------------------------
    # Budgets count from the top-level registers' clock, which arrives at the
    # mean arrival. Inputs reach the block's pin the budget after it, outputs
    # are due the budget before the next edge, and both hold at 0.
    line ""
    line "Port budgets through the model"
    line "%-10s %-9s %10s %18s %18s" group direction budget "setup slack (ps)" "hold slack (ps)"
    set worst_slack ""
    dict for {group spec} $groups {
        lassign $spec direction budget
        set pins [get_pins [lmap port [group_ports $group [dict keys $directions]] { string cat u_flt/ $port }]]
        if {$direction eq "input"} {
            set_input_delay -max [expr {$mean_arrival + $budget}] -clock clk $pins
            set_input_delay -min $mean_arrival -clock clk $pins
            set side -from
        } else {
            set_output_delay -max [expr {$budget - $mean_arrival}] -clock clk $pins
            set_output_delay -min [expr {-$mean_arrival}] -clock clk $pins
            set side -to
        }
        set setup [extreme [paths $side $pins -path_delay max] slack min]
        set hold  [extreme [paths $side $pins -path_delay min] slack min]
        set good [expr {$setup ne "" && $hold ne "" && $setup >= 0 && $hold >= 0}]
        line "%-10s %-9s %10s %18s %18s  %s" $group $direction "$budget ps" \
            [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}] \
            [expr {$good ? "ok" : "MISS"}]
        if {!$good} { incr misses }
        foreach slack [list $setup $hold] {
            if {$slack ne "" && ($worst_slack eq "" || $slack < $worst_slack)} { set worst_slack $slack }
        }
    }
    line "FIGURE views_%s_budget_slack_ps %s" $corner [expr {$worst_slack eq "" ? "none" : [format %.1f $worst_slack]}]
    finish $out_dir/model_$corner.rpt
}

# ==============================================================================
# Netlist step
# ==============================================================================
set ports [lmap port [get_ports *] { get_full_name $port }]
source $out_dir/conditions_$corner.sdc

set figures {}
foreach group [dict keys $groups] {
    set members [get_ports [group_ports $group $ports]]
    if {[lindex [dict get $groups $group] 0] eq "input"} {
        dict set figures $group setup [extreme [paths -from $members -path_delay max] slack min]
        dict set figures $group hold  [extreme [paths -from $members -path_delay min] slack min]
    } else {
        dict set figures $group late  [output_arrival $members max]
        dict set figures $group early [output_arrival $members min]
    }
}
write_dict $out_dir/netlist_$corner.txt $figures
set model_results [read_dict $out_dir/model_$corner.txt]
set model_figures [dict get $model_results figures]
set model_timed   [dict get $model_results timed]

# A port that the netlist times needs the matching arcs in the model, and
# the model has none where the netlist has no path (key_data[126:112]).
set differing {}
foreach port $ports {
    if {$port in {clk scan_en}} continue
    set direction [get_property [get_ports $port] direction]
    foreach side {max min} {
        set kind [dict get {input,max "setup check" input,min "hold check"
                            output,max "late clock-to-output" output,min "early clock-to-output"} $direction,$side]
        set through [expr {$direction eq "input" ? "-from" : "-to"}]
        set in_netlist [expr {[llength [find_timing_paths $through [get_ports $port] -path_delay $side]] > 0}]
        set in_model [dict exists $model_timed $port $side]
        if {$in_netlist && !$in_model} { lappend differing "$port has no $kind in the model" }
        if {$in_model && !$in_netlist} { lappend differing "$port has a $kind in the model, but no path in the netlist" }
    }
}
verdict "model arcs where the netlist has paths" "[llength $differing] differ" [expr {![llength $differing]}]
foreach difference [lrange $differing 0 9] { line "    %s" $difference }
line ""

line "Model against %s, same port conditions, %s corner alone, tolerance %.1f ps" \
    $::env(VIEWS_NETLIST) $corner $tolerance
line "%-10s %-24s %12s %12s %12s" group figure "model (ps)" "netlist (ps)" "difference"
set worst_difference 0.0
dict for {group values} $figures {
    dict for {name netlist} $values {
        set model [dict get $model_figures $group $name]
        if {$model eq "" || $netlist eq ""} {
            line "%-10s %-24s %12s %12s %12s  MISS" $group [dict get $figure_names $name] \
                [expr {$model eq "" ? "none" : $model}] [expr {$netlist eq "" ? "none" : $netlist}] ""
            incr misses
            continue
        }
        set difference [expr {$model - $netlist}]
        set worst_difference [expr {max($worst_difference, abs($difference))}]
        set good [expr {abs($difference) <= $tolerance}]
        line "%-10s %-24s %12.1f %12.1f %+12.1f  %s" $group [dict get $figure_names $name] $model $netlist \
            $difference [expr {$good ? "ok" : "MISS"}]
        if {!$good} { incr misses }
    }
}
line "FIGURE views_%s_model_difference_ps %.1f" $corner $worst_difference
finish $out_dir/netlist_$corner.rpt
