# ------------------------------------------------------------------
# func.sdc : functional mode constraints (ps, fF)
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held low in functional operation
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has only a typical view and takes twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set clock_reset_ports [get_ports {core_clk core_rst_n hclk hresetn}]
set l2_inputs         [get_ports -filter "direction == input" l2_*]
set l2_outputs        [get_ports -filter "direction == output" l2_*]
set unit_inputs       [get_ports -filter "direction == input" cu_*]
set unit_outputs      [get_ports -filter "direction == output" cu_*]
set ahb_inputs        [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs       [get_ports {hreadyout hresp hrdata[*]}]
set event_outputs     [get_ports pm_event[*]]
set scan_inputs       [get_ports {scan_en scan_in[*]}]
set scan_outputs      [get_ports scan_out[*]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_reset_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $l2_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $unit_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ahb_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_inputs

set_load 6 $l2_outputs
set_load 4 $unit_outputs
set_load 4 $ahb_outputs
set_load 4 $event_outputs
set_load 4 $scan_outputs

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Resets
set_input_delay {*}$core   -max 300  [get_ports core_rst_n]
set_input_delay {*}$core   -min 0    [get_ports core_rst_n]
set_input_delay {*}$fabric -max 1100 [get_ports hresetn]
set_input_delay {*}$fabric -min 0    [get_ports hresetn]

# L2 ingress and credit return
set_input_delay  {*}$core -max 500 $l2_inputs
set_input_delay  {*}$core -min 0   $l2_inputs
set_output_delay {*}$core -max 500 $l2_outputs
set_output_delay {*}$core -min 0   $l2_outputs

# Compute units
set_input_delay  {*}$core -max 320 $unit_inputs
set_input_delay  {*}$core -min 0   $unit_inputs
set_output_delay {*}$core -max 320 $unit_outputs
set_output_delay {*}$core -min 0   $unit_outputs

# Power-manager events
set_output_delay {*}$core -max 450 $event_outputs
set_output_delay {*}$core -min 0   $event_outputs

# AHB-Lite
set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

# Scan ports, chains 0 to 14 on the core clock and chain 15 on the fabric clock
set core_scan_inputs   [get_ports scan_en]
set core_scan_outputs  {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set_input_delay  {*}$core   -max 300 $core_scan_inputs
set_input_delay  {*}$core   -min 0   $core_scan_inputs
set_output_delay {*}$core   -max 300 $core_scan_outputs
set_output_delay {*}$core   -min 0   $core_scan_outputs
set_input_delay  {*}$fabric -max 300 [get_ports scan_in[15]]
set_input_delay  {*}$fabric -min 0   [get_ports scan_in[15]]
set_output_delay {*}$fabric -max 300 [get_ports scan_out[15]]
set_output_delay {*}$fabric -min 0   [get_ports scan_out[15]]

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Core to fabric paths end at synchronizers or read the response FIFO storage, bounded by one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Core and fabric clocks are asynchronous and have no hold relation from core to fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Fabric to core paths end at synchronizers or read the request FIFO storage, bounded by one core period
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Core and fabric clocks are asynchronous and have no hold relation from fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
