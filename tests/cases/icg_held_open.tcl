# ------------------------------------------------------------------
# icg_held_open.tcl : smallest case of the timer's clock-gate behaviour
# ------------------------------------------------------------------
#
# One kit clock gate (ICGx1) drives one flop. The script prints the rising
# and falling clock arrival at the flop with the gate's enables free, held
# at 0 and held at 1. OpenSTA in OpenROAD loses the rising arrival whenever
# ENA or SE is held at 1, although the gate is then open. The shift
# constraints therefore hold scan_en at the scan flops' SE pins and not at
# the port (constraints/shift.sdc).
#
# Run: openroad -no_splash -exit tests/cases/icg_held_open.tcl
# It exits 1 if the timer no longer drops the edge, so that the shift
# constraints can go back to the port's case value.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

set netlist [file tempfile netlist_name .v]
puts $netlist {
module gate (input clk, input en, input te, input d, output q);
  wire gclk;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(te), .GCLK(gclk));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(gclk), .D(d), .QN(q));
endmodule
}
close $netlist
read_verilog $netlist_name
file delete $netlist_name
link_design gate
create_clock -name clk -period 1000 [get_ports clk]

proc rise_arrival {label} {
    sta::redirect_string_begin
    report_worst_slack -max
    sta::redirect_string_end
    set pin [get_pins u_reg/CLK]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set timed [expr {[string is double -strict $rise] && abs($rise) < 1e6}]
    puts [format "icg case: %-18s rise %-10s fall %s" $label $rise $fall]
    return $timed
}

set free  [rise_arrival "enables free"]
set_case_analysis 0 [get_ports te]
set low   [rise_arrival "SE at 0"]
set_case_analysis 1 [get_ports te]
set se    [rise_arrival "SE at 1"]
unset_case_analysis [get_ports te]
set_case_analysis 1 [get_ports en]
set ena   [rise_arrival "ENA at 1"]

if {$free && $low && !$se && !$ena} {
    puts "icg case: the timer drops the rising clock edge through a gate held open"
    exit 0
}
puts "icg case: the timer no longer drops the rising edge (free $free, SE 0 $low, SE 1 $se, ENA 1 $ena)"
exit 1
