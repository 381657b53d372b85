# ------------------------------------------------------------------
# handoff_swap.tcl : hand-off timing with one sign-off input swapped
# ------------------------------------------------------------------

# Environment:
#   SWAP_HANDOFF  hand-off folder (mcb.v, mcb.spef, mcb_func_<corner>.sdc)
#   SWAP_SIGNOFF  sign-off run folder of the same level
#   SWAP_CORNER   ss, tt or ff
#   SWAP_SPEF     handoff, signoff or a SPEF file
#   SWAP_SDC      handoff or signoff
#   SWAP_ENDPOINTS  optional file for the hold slack of every endpoint

source flow/settings.tcl
suppress_message STA 1212

set handoff_dir  $::env(SWAP_HANDOFF)
set signoff_dir  $::env(SWAP_SIGNOFF)
set corner       $::env(SWAP_CORNER)
set spef_choice  $::env(SWAP_SPEF)
set sdc_choice   $::env(SWAP_SDC)
set corner_upper [string toupper $corner]

# Libraries and netlist
foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_upper}_] $lib]
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $handoff_dir/mcb.v
link_design $top_module

# Parasitics
switch -- $spef_choice {
    handoff { set spef_file $handoff_dir/mcb.spef }
    signoff { set spef_file $signoff_dir/parasitics/$corner_upper.spef }
    default { set spef_file $spef_choice }
}
read_spef $spef_file

# Constraints. The sign-off check writes its constraints back in ns, with
# each port budget still counted from its reference pin.
if {$sdc_choice eq "signoff"} {
    set_cmd_units -time ns -capacitance fF
    read_sdc $signoff_dir/timing/func/$corner_upper/effective.sdc
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
} else {
    read_sdc $handoff_dir/mcb_func_$corner.sdc
}

# Worst slack
set_cmd_units -time ps -capacitance fF
puts [format "handoff_swap: %s spef=%s sdc=%s setup %.2f ps hold %.2f ps" $corner \
    [file tail $spef_file] $sdc_choice [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2

# Hold slack of every endpoint
if {[info exists ::env(SWAP_ENDPOINTS)]} {
    set endpoint_count [llength [sta::endpoints]]
    set endpoints_file [open $::env(SWAP_ENDPOINTS) w]
    puts $endpoints_file "# $corner spef=[file tail $spef_file] sdc=$sdc_choice endpoints $endpoint_count"
    close $endpoints_file
    report_checks -path_delay min -format end -group_path_count $endpoint_count -endpoint_path_count 1 \
        -digits 3 >> $::env(SWAP_ENDPOINTS)
    set endpoints_file [open $::env(SWAP_ENDPOINTS) a]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set port_names {}
    foreach port [get_ports *] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend port_names [get_full_name $port]
        }
    }
    foreach name [lsort -dictionary $port_names] {
        puts $endpoints_file "port $name [get_property [get_ports $name] slack_min]"
    }
    close $endpoints_file
    puts "handoff_swap: hold of $endpoint_count endpoints written to $::env(SWAP_ENDPOINTS)"
}
