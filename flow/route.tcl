# ------------------------------------------------------------------
# route.tcl : global and detailed routing, antennas and fill
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/route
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
read_db $build_dir/cts/mcb.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Scan enable is free here for the same reason as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

source $rc_script
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Signals stay on M2 to M7. A quarter of each layer is held back for the
# detailed router's pin access and vias.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The router stops with an error where a gcell edge has no track left.
# Edges that only eat into the held-back quarter are counted from the
# congestion report.
proc report_congestion {file} {
    set edges  0
    set tracks 0
    if {[file exists $file]} {
        set report [open $file]
        foreach {-> excess} [regexp -all -inline -line {congestion:([0-9]+)} [read $report]] {
            incr edges
            incr tracks $excess
        }
        close $report
    }
    puts "route: no overflow; $edges gcell edges use $tracks tracks of the held-back capacity"
}

set congestion_report $stage_dir/congestion.rpt
if {[catch {global_route -guide_file $stage_dir/route.guide \
                -congestion_report_file $congestion_report} message]} {
    puts "route: global route failed: $message"
    error "global route overflows; see $congestion_report"
}
report_congestion $congestion_report

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

set setup_margin 5
set hold_margin  5
set hold_cells   [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
report_congestion $congestion_report

check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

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
puts "route: $drc_count router violations"

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

set antenna_count [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antenna_count antenna violations"
if {$antenna_count > 0} {
    error "$antenna_count nets break the antenna rules; see $stage_dir/antenna.rpt"
}

# ------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------

# Fillers carry no metal but the rails, so they go in after routing. Each
# threshold flavour gets its own, to keep the implants of a row continuous.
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
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $stage_dir/timing.rpt
