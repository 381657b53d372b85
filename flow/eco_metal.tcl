# ------------------------------------------------------------------
# eco_metal.tcl : metal-only change on the spare cells
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count

set change_file [setting_from_env ECO_CHANGES ""]
set start_db    [setting_from_env ECO_START $build_dir/final/mcb.odb]
set start_spef  [setting_from_env ECO_START_SPEF $build_dir/eco/mcb.spef]
set stage_dir   [setting_from_env ECO_DIR build/${design_name}_eco/final]
file mkdir $stage_dir

proc refuse {message} {
    puts "eco_metal: refused, $message"
    exit 1
}

# ------------------------------------------------------------------
# Libraries at the slow and fast corners
# ------------------------------------------------------------------

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $start_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
# Scan enable is free, as in the flow's own ECO stage, so that the slack
# figures compare with that stage's report.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

# gate OUTPUT FUNCTION INPUT... : a new gate, mapped onto a spare, driving
#                                 the new net OUTPUT
# load INSTANCE PIN NET         : an input pin moved onto NET
if {$change_file eq "" || ![file exists $change_file]} {
    refuse "no change list (ECO_CHANGES='$change_file')"
}
set gates {}
set loads {}
set handle [open $change_file]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                refuse "$change_file:$number: a gate needs an output, a function and inputs"
            }
            lappend gates [list [lindex $words 1] [lindex $words 2] [lrange $words 3 end]]
        }
        load {
            if {[llength $words] != 4} {
                refuse "$change_file:$number: a load needs an instance, a pin and a net"
            }
            lappend loads [lrange $words 1 3]
        }
        default {
            refuse "$change_file:$number: unknown line '[string trim $line]'"
        }
    }
}
close $handle
if {[llength $gates] == 0} {
    refuse "$change_file holds no gate"
}

# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

# Input pins in order and the output pin of each spare function. A spare
# flop keeps its scan pins on the tie net and its clock on the tree.
set spare_pins {
    inv   {{A} Y}
    nand2 {{A B} Y}
    nor2  {{A B} Y}
    and2  {{A B} Y}
    or2   {{A B} Y}
    xor2  {{A B} Y}
    xnor2 {{A B} Y}
    ao22  {{A1 A2 B1 B2} Y}
    oai22 {{A1 A2 B1 B2} Y}
    flop  {{D} QN}
}

proc center {object} {
    set box [$object getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A spare is free while its output is open and its inputs are on its
# group's tie net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}(.+_\[0-9\]+)_(\[a-z0-9\]+)_\[0-9\]+\$" [$inst getName] -> group function]} {
        continue
    }
    if {![dict exists $spare_pins $function]} {
        continue
    }
    lassign [dict get $spare_pins $function] inputs output
    if {[[$inst findITerm $output] getNet] ne "NULL"} {
        continue
    }
    set tied 1
    foreach pin $inputs {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "${spare_prefix}${group}_tie_lo"} {
            set tied 0
        }
    }
    if {$tied} {
        dict lappend free $function [list [$inst getName] {*}[center $inst]]
    }
}
puts "eco_metal: free spares [lsort -stride 2 -index 0 [dict map {function list} $free {llength $list}]]"

# ------------------------------------------------------------------
# Mapping, before any edit
# ------------------------------------------------------------------

# Each gate takes the nearest free spare of its function to the centre of
# the cells that it connects to: the drivers of its inputs, the spares of
# earlier gates, and the cells whose pins move onto its output. It must lie
# within the spare reach of the placement, which every register has to
# some group.
set outputs [dict create]
foreach gate $gates {
    lassign $gate output function inputs
    if {![dict exists $spare_pins $function]} {
        refuse "gate $output is a $function, which no spare provides: the change needs a new cell"
    }
    if {[llength $inputs] != [llength [lindex [dict get $spare_pins $function] 0]]} {
        refuse "gate $output: a $function takes [llength [lindex [dict get $spare_pins $function] 0]] inputs"
    }
    if {[$block findNet $output] ne "NULL" || [dict exists $outputs $output]} {
        refuse "gate $output: the net $output exists already"
    }
    foreach input $inputs {
        if {![dict exists $outputs $input] && [$block findNet $input] eq "NULL"} {
            refuse "gate $output: no net $input"
        }
    }
    dict set outputs $output $function
}
foreach load $loads {
    lassign $load instance pin net
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        refuse "no pin $instance/$pin"
    }
    if {![dict exists $outputs $net] && [$block findNet $net] eq "NULL"} {
        refuse "load $instance/$pin: no net $net"
    }
}

# Places of the cells that each gate connects to directly
set own_points [dict create]
foreach gate $gates {
    lassign $gate output function inputs
    set points {}
    foreach input $inputs {
        if {[dict exists $outputs $input]} {
            continue
        }
        set net [$block findNet $input]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend points [center [$iterm getInst]]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend points [center $bterm]
        }
    }
    foreach load $loads {
        if {[lindex $load 2] eq $output} {
            lappend points [center [$block findInst [lindex $load 0]]]
        }
    }
    dict set own_points $output $points
}

# A gate that drives or reads another new gate also counts that gate's
# cells, so that the two take spares near each other.
set mapped [dict create]
set spare_of [dict create]
foreach gate $gates {
    lassign $gate output function inputs
    set points [dict get $own_points $output]
    foreach other $gates {
        lassign $other other_output other_function other_inputs
        if {$other_output in $inputs || $output in $other_inputs} {
            lappend points {*}[dict get $own_points $other_output]
        }
    }
    if {[llength $points] == 0} {
        refuse "gate $output connects to no placed cell"
    }
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    if {![dict exists $free $function] || [llength [dict get $free $function]] == 0} {
        refuse "gate $output: no free $function spare is left"
    }
    set best {}
    foreach spare [lsort -index 0 [dict get $free $function]] {
        lassign $spare name spare_x spare_y
        set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    lassign $best name distance
    if {$distance > $spare_reach_um} {
        refuse [format "gate %s: the nearest free %s spare, %s, lies %.1f um from its cells at (%.1f, %.1f),\
 beyond the reach of %.1f um" $output $function $name $distance $x $y $spare_reach_um]
    }
    dict set free $function [lsearch -all -inline -not -index 0 [dict get $free $function] $name]
    dict set mapped $output [list $name $function $inputs $distance]
    dict set spare_of $output $name
    puts [format "eco_metal: %s (%s) on %s, %.1f um from its cells" $output $function $name $distance]
}

# ------------------------------------------------------------------
# Layout before the change
# ------------------------------------------------------------------

# Name, master, place and orientation of every cell, fill included
proc cell_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set records [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $records
}

# Length, shape count and extent of each signal net's wire
proc wire_records {} {
    set records [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set records [$net getName] {}
        } else {
            set box [$wire getBBox]
            dict set records [$net getName] [list [$wire getLength] [$wire count] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $records
}

set cells_before [cell_records]
set wires_before [wire_records]

proc slack_pair {} {
    return [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}

read_spef $start_spef
set slack_before [slack_pair]
puts [format "eco_metal: before, setup %.2f ps (slow), hold %.2f ps (fast)" {*}$slack_before]

# ------------------------------------------------------------------
# Reconnection
# ------------------------------------------------------------------

# Spares and their tie nets are dont_touch, which also bars reconnection,
# so each is released for its own edit and held again afterwards.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held_nets {}
    foreach other $nets {
        if {[$other isDoNotTouch]} {
            lappend held_nets $other
            $other setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    foreach other $held_nets {
        $other setDoNotTouch 1
    }
}

global_route -start_incremental

set touched {}
foreach gate $gates {
    lassign $gate output
    lassign [dict get $mapped $output] name function
    set output_pin [lindex [dict get $spare_pins $function] 1]
    set inst [$block findInst $name]
    set net [odb::dbNet_create $block $output]
    $net setSigType SIGNAL
    reconnect [$inst findITerm $output_pin] $net
    lappend touched $output
}
foreach gate $gates {
    lassign $gate output
    lassign [dict get $mapped $output] name function inputs
    set inst [$block findInst $name]
    foreach pin [lindex [dict get $spare_pins $function] 0] input $inputs {
        set iterm [$inst findITerm $pin]
        lappend touched [[$iterm getNet] getName] $input
        reconnect $iterm [$block findNet $input]
    }
}
foreach load $loads {
    lassign $load instance pin net
    set iterm [[$block findInst $instance] findITerm $pin]
    lappend touched [[$iterm getNet] getName] $net
    reconnect $iterm [$block findNet $net]
}
set touched [lsort -unique $touched]

# The stage's own cases edit the layout here (ECO_HOOK), to show that the
# checks below catch a cell that moves.
set hook [setting_from_env ECO_HOOK ""]
if {$hook ne ""} {
    source $hook
}

foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_metal: [llength $touched] nets touched"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
    set report [open $stage_dir/drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
}
puts "eco_metal: $drc_count router violations"
set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco_metal: $antenna_count antenna violations"

# ------------------------------------------------------------------
# Cells and fill unchanged
# ------------------------------------------------------------------

set cells_after [cell_records]
set differences {}
foreach name [lsort -unique [concat [dict keys $cells_before] [dict keys $cells_after]]] {
    set old [expr {[dict exists $cells_before $name] ? [dict get $cells_before $name] : "absent"}]
    set new [expr {[dict exists $cells_after $name] ? [dict get $cells_after $name] : "absent"}]
    if {$old ne $new} {
        lappend differences "$name: $old -> $new"
    }
}
if {[llength $differences] > 0} {
    puts "eco_metal: [llength $differences] cells added, removed, moved or resized"
    foreach line [lrange $differences 0 9] {
        puts "  $line"
    }
    exit 1
}
puts "eco_metal: [dict size $cells_after] cells, fill included, kept their masters and places"
if {$drc_count > 0 || $antenna_count > 0} {
    puts "eco_metal: the routed change breaks rules; see $stage_dir/drc.rpt and $stage_dir/antenna.rpt"
    exit 1
}

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

set wires_after [wire_records]

set physical_cells [list $tap_master]
foreach flavour {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
write_db      $stage_dir/mcb.odb
write_def     $stage_dir/mcb.def
write_verilog -remove_cells $physical_cells $stage_dir/mcb.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/mcb.spef
read_spef $stage_dir/mcb.spef
set slack_after [slack_pair]
puts [format "eco_metal: after, setup %.2f ps (slow), hold %.2f ps (fast)" {*}$slack_after]

close [open $stage_dir/timing.rpt w]
set through_slack [dict create]
foreach output [dict keys $mapped] {
    set name [lindex [dict get $mapped $output] 0]
    set pin [get_pins $name/[lindex [dict get $spare_pins [lindex [dict get $mapped $output] 1]] 1]]
    set slacks {}
    foreach {delay corner} {max slow min fast} {
        set worst none
        foreach path [find_timing_paths -through $pin -path_delay $delay -corner $corner] {
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
        report_checks -through $pin -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 1 \
            >> $stage_dir/timing.rpt
    }
    dict set through_slack $output $slacks
}

# ------------------------------------------------------------------
# ECO report
# ------------------------------------------------------------------

set report [open $stage_dir/eco_report.txt w]
puts $report "ECO report, generated by flow/eco_metal.tcl"
puts $report ""
puts $report "change list  $change_file"
puts $report "start        $start_db"
puts $report "result       $stage_dir/mcb.def"
puts $report ""
puts $report "Spares used (distance from the centre of the cells that each gate and its new neighbours connect to)"
puts $report [format "%-28s %-7s %-30s %-20s %10s" gate function spare master "um"]
foreach output [dict keys $mapped] {
    lassign [dict get $mapped $output] name function inputs distance
    puts $report [format "%-28s %-7s %-30s %-20s %10.1f" $output $function $name \
        [[[$block findInst $name] getMaster] getName] $distance]
}
puts $report ""
puts $report "Connections of each spare (distance between cell centres)"
puts $report [format "%-30s %-5s %-28s %-44s %8s" spare pin net cell "um"]
foreach output [dict keys $mapped] {
    lassign [dict get $mapped $output] name function
    set inst [$block findInst $name]
    lassign [center $inst] spare_x spare_y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[string match ${spare_prefix}*_tie_lo [$net getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            lassign [center [$other getInst]] other_x other_y
            puts $report [format "%-30s %-5s %-28s %-44s %8.1f" $name [[$iterm getMTerm] getName] \
                [$net getName] [[$other getInst] getName]/[[$other getMTerm] getName] \
                [expr {hypot($other_x - $spare_x, $other_y - $spare_y)}]]
        }
    }
}
puts $report ""
set moved {}
foreach name [lsort [dict keys $wires_after]] {
    set old [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : "none"}]
    if {$old ne [dict get $wires_after $name] && [lsearch -exact $touched $name] < 0} {
        lappend moved $name
    }
}
puts $report "Nets rerouted: [llength $touched] touched by the change, [llength $moved] neighbours moved by the router"
puts $report [format "%-36s %-10s %12s %12s" net cause "before um" "after um"]
foreach name [concat $touched $moved] {
    set cause [expr {[lsearch -exact $touched $name] >= 0 ? "change" : "neighbour"}]
    set lengths {}
    foreach records [list $wires_before $wires_after] {
        if {[dict exists $records $name] && [dict get $records $name] ne ""} {
            lappend lengths [format %.2f [expr {double([lindex [dict get $records $name] 0]) / $dbu}]]
        } else {
            lappend lengths "-"
        }
    }
    puts $report [format "%-36s %-10s %12s %12s" $name $cause {*}$lengths]
}
puts $report ""
puts $report "Slack in ps (extracted wires; before from $start_spef)"
puts $report [format "%-30s %10s %10s" check before after]
puts $report [format "%-30s %10.2f %10.2f" "setup, slow corner" [lindex $slack_before 0] [lindex $slack_after 0]]
puts $report [format "%-30s %10.2f %10.2f" "hold, fast corner" [lindex $slack_before 1] [lindex $slack_after 1]]
puts $report ""
puts $report "Worst path through each spare, after (paths in timing.rpt)"
puts $report [format "%-28s %12s %12s" gate "setup slow" "hold fast"]
dict for {output slacks} $through_slack {
    puts $report [format "%-28s %12s %12s" $output {*}$slacks]
}
close $report
puts "eco_metal: [llength $touched] nets rerouted for the change, [llength $moved] neighbours moved"
puts "eco_metal: wrote $stage_dir/eco_report.txt"
