# ------------------------------------------------------------------
# place.tcl : global placement, scan chains, repair and legalization
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $thread_count
set stage_dir $build_dir/place
file mkdir $stage_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/pdn/mcb.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]

# Macros: fixed, R0 or MY, inside the core, on the grid, no overlaps
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name leaves the core"
    }
    set grid [[ord::get_db_tech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "check: [llength $macros] macros legal"

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# Any warning while the constraints are read (a name that matches nothing,
# an exception with an empty list) stops the flow.
with_output_to_variable sdc_messages {
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
}
puts -nonewline $sdc_messages
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {$sdc_warnings ne {}} {
    error "constraints: [llength $sdc_warnings] warnings, first: [lindex $sdc_warnings 0]"
}

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Repairs keep the threshold flavour that synthesis chose for each cell.
set_opt_config -keep_sizing_vt 1

# ------------------------------------------------------------------
# Global placement and scan chains
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density

scan_stitch_chains $scan_chain_count $scan_fabric_chain $scan_core_clock $scan_fabric_clock \
    $sync_first_stage $stage_dir/scan_chains.txt

# The chains add a net to every register, so the placement is refined once.
global_placement -incremental -timing_driven -density $place_density

# ------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0

detailed_placement
improve_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------

# Supplies: every supply pin on its net, and both grids connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# Timing: no unconstrained endpoint
with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints
}
puts -nonewline $setup_messages
if {[string trim $setup_messages] ne ""} {
    error "constraints leave endpoints unconstrained"
}

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $stage_dir/timing.rpt
report_wns >> $stage_dir/timing.rpt
report_tns >> $stage_dir/timing.rpt

write_db      $stage_dir/mcb.odb
write_def     $stage_dir/mcb.def
write_verilog -remove_cells [list $tap_master] $stage_dir/mcb.v
