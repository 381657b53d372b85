# ------------------------------------------------------------------
# power_window.tcl : power of the routed block over a VCD window
# ------------------------------------------------------------------

# Environment:
#   POWER_RUN    sign-off run folder of the level (layout, parasitics, power)
#   POWER_VCD    VCD of the netlist run, cut to the window by vcd_window.py
#   POWER_SCOPE  instance of the block in the VCD, mcb_tb/dut unless given

source flow/settings.tcl
suppress_message STA 1212

set run_dir  $::env(POWER_RUN)
set vcd_file $::env(POWER_VCD)
set scope    [setting_from_env POWER_SCOPE mcb_tb/dut]

# The sign-off check's own inputs: the routed layout, its SS extraction, its
# port loads and its power view of the register file
foreach lib $slow_libs {
    if {$lib eq $macro_lib} {
        set lib $run_dir/power/macro0.lib
    }
    read_liberty $lib
}
read_db $run_dir/layout/final.odb
read_spef $run_dir/parasitics/SS.spef
set_cmd_units -time ns -capacitance pF
source $run_dir/power/ports.sdc

# The VCD reader wants the clocks. They are removed again, so that every pin,
# gated clocks included, keeps the activity of the VCD.
create_clock -name core_clk -period 0.909 [get_ports core_clk]
create_clock -name hclk -period 2.5 [get_ports hclk]
read_vcd -scope $scope $vcd_file
foreach clock [all_clocks] {
    delete_clock $clock
}
report_activity_annotation
report_power -digits 4

# Monitor cells of the final revision
set monitor_watts 0.0
foreach inst [get_cells -quiet *_monitor*] {
    set monitor_watts [expr {$monitor_watts + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "power_window: monitors %.3f mW" [expr {$monitor_watts * 1e3}]]
