# ------------------------------------------------------------------
# finish.tcl : final checks, DEF and netlist of the routed layout
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/final
file mkdir $stage_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_db $build_dir/eco/mcb.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check_placement -verbose
foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}

# Every supply pin on its net, fillers included
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
        }
    }
}

# ------------------------------------------------------------------
# Cell count
# ------------------------------------------------------------------

# Taps and fillers carry no logic and are left out of the count and the
# netlist.
set physical_cells [list $tap_master]
foreach flavour {R L SL} {
    lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical_cells} {
        dict incr counts physical
    } else {
        dict incr counts logic
    }
}
puts "final: [dict get $counts logic] cells, [dict get $counts physical] taps and fillers"

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

write_db      $stage_dir/mcb.odb
write_def     $stage_dir/mcb.def
write_verilog -remove_cells $physical_cells $stage_dir/mcb.v
