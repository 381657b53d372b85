# ------------------------------------------------------------------
# shift.sdc : scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk     -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan-enable pins of the scan flops, less the spares' tied ones
set scan_enable_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq "" || ![string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
    lappend scan_enable_pins $pin
  }
}
if {[llength $scan_enable_pins] == 0} {
  error "shift.sdc: the netlist has no scan flop on scan_en"
}

# Scan enable is held high at each scan flop's SE pin, not at the port.
# OpenSTA passes no rising edge through the kit's clock gate when its test
# enable is held at 1, so a value on the port would leave every register
# behind a gate unclocked. The gates' SE pins stay free, and a gate then
# passes the clock with the same delay as with SE at 1.
set_case_analysis 1 $scan_enable_pins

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
set core_inputs       [get_ports -filter "direction == input" {l2_* cu_* scan_en}]
set core_outputs      [get_ports -filter "direction == output" {l2_* cu_* pm_event[*]}]
set fabric_inputs     [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set fabric_outputs    [get_ports {hreadyout hresp hrdata[*]}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  [get_ports scan_in[$chain]]
  lappend core_scan_outputs [get_ports scan_out[$chain]]
}
set fabric_scan_input  [get_ports scan_in[15]]
set fabric_scan_output [get_ports scan_out[15]]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_reset_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $fabric_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_in[*]]

set_load 4 $core_outputs
set_load 4 $fabric_outputs
set_load 4 [get_ports scan_out[*]]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Core clock ports and chains 0 to 14
set_input_delay  {*}$core -max 3000 [get_ports core_rst_n]
set_input_delay  {*}$core -min 0    [get_ports core_rst_n]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$core -max 3000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# Fabric clock ports and chain 15
set_input_delay  {*}$fabric -max 3000 [get_ports hresetn]
set_input_delay  {*}$fabric -min 0    [get_ports hresetn]
set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs
set_input_delay  {*}$fabric -max 3000 $fabric_scan_input
set_input_delay  {*}$fabric -min 0    $fabric_scan_input
set_output_delay {*}$fabric -max 3000 $fabric_scan_output
set_output_delay {*}$fabric -min 0    $fabric_scan_output

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

# Core to fabric paths end at synchronizers or read the response FIFO storage, bounded as in functional mode
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Core and fabric clocks are asynchronous and have no hold relation from core to fabric
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Fabric to core paths end at synchronizers or read the request FIFO storage, bounded as in functional mode
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Core and fabric clocks are asynchronous and have no hold relation from fabric to core
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
