# ------------------------------------------------------------------
# cts.tcl : clock trees, timing and hold repair
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/cts
file mkdir $stage_dir

# ------------------------------------------------------------------
# Libraries at the slow and fast corners
# ------------------------------------------------------------------

# Setup is repaired at SS and hold at FF. The register-file macro has a
# typical view only, which serves both corners.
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
read_db $build_dir/spares/mcb.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_opt_config -keep_sizing_vt 1

# The platform's clock wire estimate is far above M5, where the trunks run.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Every switching port meets one buffer, which stands at its pin and
# carries the outside load or drive. Clock inputs get their tree instead,
# and the tied event pins stay as they are.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports leaves out scan_en, which the functional constraints hold at
# 0, but the tester switches it between shift and capture. Its buffer is
# placed just inside the north edge at the pin, and repair builds the
# enable tree below it.
set scan_en_box [[$block findBTerm scan_en] getBBox]
set scan_en_x   [expr {double([$scan_en_box xCenter]) / $dbu}]
set scan_en_y   [expr {double([$scan_en_box yMin]) / $dbu - 2.0}]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -location [list $scan_en_x $scan_en_y] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
detailed_placement

# ------------------------------------------------------------------
# Macro clock buffers
# ------------------------------------------------------------------

# Each register file gets one buffer in its channel, beside its clock pins,
# before the tree is built. The tree then balances the buffer's input with
# the flops, and the two 25 fF pins never hang on a leaf net.
set macro_clock_cell   BUFx4_ASAP7_75t_L
set macro_clock_offset 1.5
set macro_clock_master [[ord::get_db] findMaster $macro_clock_cell]
set macro_clock_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set read_clock  [$inst findITerm rclk]
    set write_clock [$inst findITerm wclk]
    set clock_net   [$read_clock getNet]
    if {$clock_net eq "NULL" || [$write_clock getNet] ne $clock_net} {
        error "macro [$inst getName] has its clock pins on different nets"
    }

    set pin_box   [$read_clock getBBox]
    set macro_box [$inst getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
        set x [expr {[$macro_box xMin] - round(($macro_halo + $macro_clock_offset) * $dbu)}]
    } else {
        set x [expr {[$macro_box xMax] + round(($macro_halo + $macro_clock_offset) * $dbu)}]
    }

    set name   [string map {u_macro u_clock_buffer} [$inst getName]]
    set buffer [odb::dbInst_create $block $macro_clock_master $name]
    set leaf   [odb::dbNet_create $block [string map {u_macro macro_clock} [$inst getName]]]
    $leaf setSigType CLOCK
    $read_clock disconnect
    $write_clock disconnect
    $read_clock connect $leaf
    $write_clock connect $leaf
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $leaf
    $buffer setLocation $x [expr {$pin_y - [$macro_clock_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend macro_clock_buffers $buffer
}
detailed_placement
foreach buffer $macro_clock_buffers {
    set_dont_touch [$buffer getName]
}
puts "cts: [llength $macro_clock_buffers] macro clock buffers"

# ------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------

# The tree is balanced, flops and macro buffers alike. Options that a
# tree builder needs for that beyond the stock command come from the
# tool's own hook.
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/cts.tcl]} {
    source $::env(FLOW_HOOKS)/cts.tcl
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $stage_dir/cts.rpt

# A spare flop is a sink like any other until its tree is built, and is
# then kept from repair with the spare gates.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
        set_dont_touch [get_cells [$inst getName]]
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops on the tree"

# ------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Scan enable is left free, so the shift paths into SI get hold repair in
# the same pass as the functional ones. Its own paths into the clock
# gates' SE pins are timed only in mode shift, at 10 ns, by sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# The hold margin covers the step from estimated to extracted wires.
set setup_margin 10
set hold_margin  10

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the kit's delay cells, which the platform bars for
# logic. One takes the place of two or three buffers on the macro inputs,
# which need about 50 ps each, and on the input ports.
set hold_cells [get_lib_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_SL}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------

set scan_en_net   [[$block findBTerm scan_en] getNet]
set scan_en_loads [$scan_en_net getITerms]
set scan_en_buffer [[lindex $scan_en_loads 0] getInst]
if {[llength $scan_en_loads] != 1 || ![string match BUF* [[$scan_en_buffer getMaster] getName]]} {
    error "scan_en drives [llength $scan_en_loads] pins, not one buffer"
}
set buffer_output [$scan_en_buffer findITerm Y]
set tree_loads    [llength [[$buffer_output getNet] getITerms]]
if {$tree_loads > 64} {
    error "the scan_en buffer drives $tree_loads pins with no buffer tree"
}
puts "cts: scan_en drives one buffer, which drives [expr {$tree_loads - 1}] pins"

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

set placed_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} {
        incr placed_cells
    }
}
puts "cts: $placed_cells cells, taps excluded"

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $stage_dir/timing.rpt

write_db  $stage_dir/mcb.odb
write_def $stage_dir/mcb.def
