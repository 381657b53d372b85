# ------------------------------------------------------------------
# handoff_report.tcl : timing reports of the reloaded hand-off views
# ------------------------------------------------------------------

source scripts/handoff_load.tcl

if {$load_kind eq "layout"} {
    set report_name timing_${mode}_$corner
} else {
    set report_name liberty_$corner
}
set report_file [setting_from_env HANDOFF_REPORT $handoff_dir/reports/$report_name.rpt]
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc section {title} {
    puts $::report ""
    puts $::report $title
    puts $::report [string repeat - [string length $title]]
}

proc captured {args} {
    sta::redirect_string_begin
    {*}$args
    return [string trimright [sta::redirect_string_end]]
}

proc slack_text {value} {
    if {[string is double -strict $value] && abs($value) < 1e6} {
        return [format %.1f $value]
    }
    return --
}

# ------------------------------------------------------------------
# Port budgets and reference slack
# ------------------------------------------------------------------

# The clock arrivals in the SDC's header turn each port delay back into
# the budget that it stands for.
set arrivals [dict create]
set delays [dict create]
set sdc [open $sdc_file]
while {[gets $sdc line] >= 0} {
    if {[regexp {^#\s+(\S+)\s+early\s+(\S+)\s+late\s+(\S+)} $line -> clock early late]} {
        dict set arrivals $clock [list $early $late]
    } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
                   $line -> direction value clock options names]} {
        set side [expr {[regexp -- {-max} $options] ? "max" : "min"}]
        foreach name $names {
            dict set delays $name clock $clock
            dict set delays $name direction $direction
            dict set delays $name $side $value
        }
    }
}
close $sdc

proc port_budget {name side} {
    if {![dict exists $::delays $name $side]} {
        return --
    }
    set clock [dict get $::delays $name clock]
    set value [dict get $::delays $name $side]
    set arrival [lindex [dict get $::arrivals $clock] [expr {$side eq "max" ? 1 : 0}]]
    if {[dict get $::delays $name direction] eq "input"} {
        set budget [expr {$value - $arrival}]
    } else {
        set budget [expr {$value + $arrival}]
    }
    return [format %.1f [expr {abs($budget) < 0.05 ? 0.0 : $budget}]]
}

# Port slack under the project's own constraints, written with the SDC
set reference_file $handoff_dir/logs/ports_func_$corner.txt
if {$load_kind eq "layout"} {
    set reference_file $handoff_dir/logs/ports_${mode}_$corner.txt
}
set reference [dict create]
set reference_channel [open $reference_file]
while {[gets $reference_channel line] >= 0} {
    lassign $line name setup hold
    dict set reference $name [list $setup $hold]
}
close $reference_channel

# The most negative and the most positive difference of two port slack
# lists, each with its port
proc slack_differences {pairs} {
    set below {0.0 --}
    set above {0.0 --}
    foreach {name ours theirs} $pairs {
        if {![string is double -strict $ours] || ![string is double -strict $theirs]
                || abs($ours) > 1e6 || abs($theirs) > 1e6} {
            continue
        }
        set difference [expr {$ours - $theirs}]
        if {$difference < [lindex $below 0]} {
            set below [list $difference $name]
        }
        if {$difference > [lindex $above 0]} {
            set above [list $difference $name]
        }
    }
    return [list {*}$below {*}$above]
}

# An input with no timed path, held by case analysis or read by nothing,
# shows its negated input delay as setup slack. Such inputs and the clock
# ports get no slack.
proc port_slack {name} {
    set port [get_ports $name]
    set setup [get_property $port slack_max]
    set hold  [get_property $port slack_min]
    if {$name in $::clock_ports} {
        return {-- --}
    }
    if {[string is double -strict $setup] && $setup < 0 && [get_property $port direction] eq "input"} {
        set paths [captured report_checks -from $port -path_delay max -format end]
        if {[string match "*No paths found*" $paths]} {
            return {-- --}
        }
    }
    return [lmap value [list $setup $hold] {
        expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : "--"}
    }]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ports {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni [list $power_net $ground_net]} {
        lappend ports [get_full_name $port]
    }
}
set ports [lsort -dictionary $ports]
set setup_pairs {}
set hold_pairs {}
foreach name $ports {
    dict set slack $name [port_slack $name]
    lassign [dict get $slack $name] setup hold
    lassign [dict get $reference $name] reference_setup reference_hold
    lappend setup_pairs $name $setup $reference_setup
    lappend hold_pairs $name $hold $reference_hold
}
lassign [slack_differences $setup_pairs] setup_below setup_below_port setup_above setup_above_port
lassign [slack_differences $hold_pairs] hold_below hold_below_port hold_above hold_above_port
set setup_difference [expr {max(-$setup_below, $setup_above)}]
set hold_difference  [expr {max(-$hold_below, $hold_above)}]

# ------------------------------------------------------------------
# Header
# ------------------------------------------------------------------

if {$load_kind eq "layout"} {
    puts $report "Timing of $design_name, mode $mode, corner [string toupper $corner]"
    puts $report "Views: [file tail $netlist_file], mcb.spef, [file tail $sdc_file]"
} else {
    puts $report "Timing model of $design_name against its netlist, mode $mode, corner [string toupper $corner]"
    puts $report "Views: mcb.lef, mcb_$corner.lib in a wrapper, [file tail $sdc_file]"
}
puts $report "Times in ps. Port budgets count from the clock arrivals that the SDC names:"
dict for {clock arrival} $arrivals {
    puts $report [format "  %-9s early %7.1f  late %7.1f" $clock {*}$arrival]
}

# ------------------------------------------------------------------
# Timing model against the netlist
# ------------------------------------------------------------------

if {$load_kind eq "model"} {
    section "Port slack, model against netlist"
    puts $report [format "Setup: model up to %.1f below the netlist (%s), up to %.1f above (%s)" \
                      [expr {-$setup_below}] $setup_below_port $setup_above $setup_above_port]
    puts $report [format "Hold:  model up to %.1f below the netlist (%s), up to %.1f above (%s)" \
                      [expr {-$hold_below}] $hold_below_port $hold_above $hold_above_port]
    puts $report ""
    puts $report [format "%-24s %-9s %9s %9s %7s %9s %9s %7s" \
                      port clock "setup net" model diff "hold net" model diff]
    foreach name $ports {
        if {![dict exists $delays $name]} {
            continue
        }
        lassign [dict get $slack $name] setup hold
        lassign [dict get $reference $name] reference_setup reference_hold
        set differences {}
        foreach ours [list $setup $hold] theirs [list $reference_setup $reference_hold] {
            if {[slack_text $ours] ne "--" && [slack_text $theirs] ne "--"} {
                lappend differences [format %.1f [expr {$ours - $theirs}]]
            } else {
                lappend differences --
            }
        }
        puts $report [format "%-24s %-9s %9s %9s %7s %9s %9s %7s" $name [dict get $delays $name clock] \
                          [slack_text $reference_setup] [slack_text $setup] [lindex $differences 0] \
                          [slack_text $reference_hold] [slack_text $hold] [lindex $differences 1]]
    }
    close $report
    load_note [format "model against netlist: setup -%.1f to +%.1f ps, hold -%.1f to +%.1f ps" \
                   [expr {-$setup_below}] $setup_above [expr {-$hold_below}] $hold_above]
    load_note [format "wrote %s in %.0f s" $report_file [expr {([clock milliseconds] - $load_start) / 1000.0}]]
    exit
}

# ------------------------------------------------------------------
# Clocked registers
# ------------------------------------------------------------------

# Every register must have a rising clock arrival. A timer that stops the
# clock at a gate leaves the registers behind it unclocked; their paths
# then have no slack and show in no other figure of this report, so the
# load fails on the first such register, ahead of the other checks.
set unclocked {}
set register_count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr register_count
    set late [get_property $pin arrival_max_rise]
    if {!([string is double -strict $late] && abs($late) < 1e6)} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked] > 0} {
    close $report
    error "[llength $unclocked] of $register_count registers have no rising clock arrival, first [lindex $unclocked 0]"
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

section "Summary"
puts $report [captured report_worst_slack -max -digits 1]
puts $report [captured report_tns -max -digits 1]
puts $report [captured report_worst_slack -min -digits 1]
puts $report [captured report_tns -min -digits 1]
puts $report [format "Port slack against the constraints with reference pins: setup within %.3f, hold within %.3f" \
                  $setup_difference $hold_difference]

# The reference-pin constraints and their resolved numbers must time every
# port alike, or the SDC does not stand for what was signed off.
if {$setup_difference > 0.01 || $hold_difference > 0.01} {
    close $report
    error [format "port slack differs from the reference-pin constraints by up to %.3f ps (setup) and %.3f ps (hold)" \
               $setup_difference $hold_difference]
}

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# Insertion delay is the arrival at a sink midway between early and late,
# and skew the spread of those arrivals over the clock's sinks.
section "Clock insertion delay and skew"
set gates [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set macro_clocks {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"]] {
    if {[sta::is_clock $pin]} {
        lappend macro_clocks $pin
    }
}
puts $report [format "%-9s %7s %-9s %6s %9s %9s %9s %7s" clock period sinks pins first mean last skew]
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set registers [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]
    foreach {kind pins} [list register $registers macro $macro_clocks gate $gates] {
        set times {}
        foreach pin $pins {
            if {$kind ne "register" && $clock_name ni [lmap found [get_property $pin clocks] {get_name $found}]} {
                continue
            }
            set early [get_property $pin arrival_min_rise]
            set late  [get_property $pin arrival_max_rise]
            if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
        if {[llength $times] == 0} {
            continue
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "%-9s %7.1f %-9s %6d %9.1f %9.1f %9.1f %7.1f" $clock_name [get_property $clock period] \
                          $kind [llength $times] [lindex $times 0] $mean [lindex $times end] \
                          [expr {[lindex $times end] - [lindex $times 0]}]]
    }
}

puts $report ""
puts $report [format "Registers with a rising clock arrival: %d of %d" $register_count $register_count]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

section "Port slack by budget"
set groups [dict create]
foreach name $ports {
    if {![dict exists $delays $name]} {
        continue
    }
    set key [list [dict get $delays $name direction] [dict get $delays $name clock] \
                 [port_budget $name max] [port_budget $name min]]
    lassign [dict get $slack $name] setup hold
    dict lappend groups $key [list $name $setup $hold]
}
puts $report [format "%-7s %-9s %8s %8s %6s %9s %-24s %9s %-24s" \
                  dir clock "max" "min" ports setup "worst port" hold "worst port"]
foreach key [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $key]
    lassign $key direction clock budget_max budget_min
    set worst_setup {-- --}
    set worst_hold  {-- -- --}
    set timed_setup [lsearch -all -inline -not -index 1 $members --]
    set timed_hold  [lsearch -all -inline -not -index 2 $members --]
    if {[llength $timed_setup] > 0} {
        set worst_setup [lindex [lsort -real -index 1 $timed_setup] 0]
    }
    if {[llength $timed_hold] > 0} {
        set worst_hold [lindex [lsort -real -index 2 $timed_hold] 0]
    }
    puts $report [format "%-7s %-9s %8s %8s %6d %9s %-24s %9s %-24s" $direction $clock $budget_max $budget_min \
                      [llength $members] [slack_text [lindex $worst_setup 1]] [lindex $worst_setup 0] \
                      [slack_text [lindex $worst_hold 2]] [lindex $worst_hold 0]]
}

section "Port slack, every port"
puts $report [format "%-24s %-7s %-9s %8s %9s %8s %9s" port dir clock "max" setup "min" hold]
foreach name $ports {
    lassign [dict get $slack $name] setup hold
    if {[dict exists $delays $name]} {
        set direction [dict get $delays $name direction]
        set clock [dict get $delays $name clock]
    } else {
        set direction [get_property [get_ports $name] direction]
        set clock --
    }
    puts $report [format "%-24s %-7s %-9s %8s %9s %8s %9s" $name $direction $clock \
                      [port_budget $name max] [slack_text $setup] [port_budget $name min] [slack_text $hold]]
}

# ------------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------------

section "Worst setup paths"
puts $report [captured report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1]

section "Worst hold paths"
puts $report [captured report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1]

close $report
load_note "[file tail $report_file]: $register_count of $register_count registers clocked"
load_note [format "%s: setup %s, hold %s, ports as with reference pins within %.3f ps, %.0f s" \
               [file tail $report_file] \
               [lindex [captured report_worst_slack -max -digits 1] end] \
               [lindex [captured report_worst_slack -min -digits 1] end] \
               [expr {max($setup_difference, $hold_difference)}] \
               [expr {([clock milliseconds] - $load_start) / 1000.0}]]
