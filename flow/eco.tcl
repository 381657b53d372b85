# ------------------------------------------------------------------
# eco.tcl : repairs on the routed layout, incremental routing
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/eco
file mkdir $stage_dir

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
read_db $build_dir/route/mcb.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Scan enable is free here for the same reason as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# ------------------------------------------------------------------
# Timing on the router's parasitics
# ------------------------------------------------------------------

# The routed database drops the router's patches once it is extracted, so
# the repair reads the routing stage's own SPEF instead of extracting.
set route_spef $build_dir/route/mcb.spef
if {![file exists $route_spef] || [file mtime $route_spef] < [file mtime $build_dir/route/mcb.odb]} {
    error "$route_spef is missing or older than the routed database"
}
read_spef $route_spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: before, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load,\
 [sta::max_fanout_violation_count] fanout misses"

# ------------------------------------------------------------------
# Cells before the repair
# ------------------------------------------------------------------

remove_fillers

# Master, place and signal nets of every cell
proc cell_records {} {
    set records [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set records [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $records
}

# Nets to route again are all nets of a cell that is new, removed, resized
# or moved, and both nets of a pin that was reconnected.
proc touched_nets {before after} {
    set nets {}
    foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name]  ? [dict get $after $name]  : {}}]
        if {$old eq $new} {
            continue
        }
        set old_pins [lindex $old 3]
        set new_pins [lindex $new 3]
        if {[lrange $old 0 2] ne [lrange $new 0 2]} {
            lappend nets {*}[dict values $old_pins] {*}[dict values $new_pins]
            continue
        }
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
            foreach pins [list $old_pins $new_pins] {
                if {[dict exists $pins $pin]} {
                    lappend nets [dict get $pins $pin]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

set cells_before [cell_records]

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Slew and load first, then any setup or hold endpoint left. Hold repair
# may use the kit's delay cells, as in the earlier stages. Options that
# keep a router's repairs to the cells that miss come from the tool's own
# hook.
set repair_options {}
set hold_options   {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/eco.tcl]} {
    source $::env(FLOW_HOOKS)/eco.tcl
}
set hold_cells [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]

# Sign-off's own extraction read the worst hold endpoint of run R2 about
# 1 ps below the router's, so hold is aimed 3 ps past zero here.
set hold_margin 3

global_route -start_incremental
repair_design
repair_timing -setup {*}$repair_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$repair_options {*}$hold_options
set_dont_use $hold_cells

# ------------------------------------------------------------------
# Legalization of the changed cells
# ------------------------------------------------------------------

# Cells that the repair left alone are locked, so that only new and
# resized cells move, and get their own status back afterwards.
set cells_repaired [cell_records]
set moving [dict create]
dict for {name record} $cells_repaired {
    if {![dict exists $cells_before $name] || [lrange [dict get $cells_before $name] 0 2] ne [lrange $record 0 2]} {
        dict set moving $name 1
    }
}
set statuses [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [dict exists $moving $name]} {
        continue
    }
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------

set touched [touched_nets $cells_before [cell_records]]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $touched] nets touched, wires of $rerouted removed"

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
puts "eco: $drc_count router violations"

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antenna_count antenna violations"
if {$antenna_count > 0} {
    error "$antenna_count nets break the antenna rules; see $stage_dir/antenna.rpt"
}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db  $stage_dir/mcb.odb
write_def $stage_dir/mcb.def

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

# Extraction comes after the save because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/mcb.spef
read_spef $stage_dir/mcb.spef

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: after, [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load,\
 [sta::max_fanout_violation_count] fanout misses"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $stage_dir/timing.rpt
