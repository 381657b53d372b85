# ------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of mcb at the SS corner
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Options
# ------------------------------------------------------------------

# -parameter overrides a top parameter for sizing studies only. The
# committed build takes every parameter from the RTL.
set revision   base
set out_dir    ""
set threads    8
set parameters {}
foreach {key value} $argv {
  switch -- $key {
    -revision  { set revision $value }
    -out       { set out_dir $value }
    -threads   { set threads $value }
    -parameter { lappend parameters $value }
    default    { error "synth.tcl: unknown option $key" }
  }
}
if {$out_dir eq ""} {
  set out_dir build/mcb_$revision/synth
}
file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

# LVT and SLVT logic at SS. RVT is read for the ICGx1 cell that the RTL
# instantiates and for the port drivers that the constraints name; it is
# barred from mapping. The macro view comes last because the first library
# sets the units (ps, fF) and the macro's are ns and pF.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT RVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libraries

set list_file [open $out_dir/libraries.txt w]
puts $list_file [join $libraries \n]
close $list_file

# Cells the layout flow bars (congestion, scan and clock-gate cells),
# DFFHQx4 which has no scan twin, asynchronous flops, and all of RVT.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_ASAP7* DFFASRHQN* DHL* DLL*
  *_ASAP7_75t_R
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------

set design_file [open designs/mcb_$revision.json]
set design [read $design_file]
close $design_file
regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list
set rtl_files [regsub -all {[",\s]+} [string trim $file_list] " "]

if {$revision eq "final"} {
  read_rtl -define MCB_MONITORS
}
foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top mcb {*}$rtl_files

# ------------------------------------------------------------------
# Register and clock-gate rules
# ------------------------------------------------------------------

# Registers keep their names and polarity, so that equivalence and the
# sign-off RTL check pair them one to one. Constant and equal registers stay.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n hresetn}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/func.sdc

# gatesyn gives each data pin one required time. A fabric synchronizer's
# first stage takes the 909 ps crossing bound from its core data and applies
# it to hresetn (1100 ps input delay) as well, a false miss that would relax
# the whole core clock. These crossings hold only a reset gate or a
# four-entry storage read, so synthesis alone bounds core to fabric by the
# fabric period. The layout's timing keeps 909 ps.
set_max_delay 2500 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# Late derates 5% above the layout's leave room for what placement loses
set_timing_derate -late 1.10 -cell_delay
set_timing_derate -late 1.15 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
report_check_types             > $out_dir/electrical.txt
report_self_check              > $out_dir/self_check.txt

write_netlist $out_dir/mcb.v
write_register_record $out_dir/registers.tsv
