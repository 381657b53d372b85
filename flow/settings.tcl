# ------------------------------------------------------------------
# settings.tcl : layout flow settings by stage
# ------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------

set design_name   [setting_from_env DESIGN mcb_base]
set top_module    mcb
set build_dir     [setting_from_env BUILD_DIR build/$design_name]
set netlist       [setting_from_env NETLIST $build_dir/synth/mcb.v]
set sdc_files     [setting_from_env SDC_FILES constraints/func.sdc]
set thread_count  4

set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master  fakeregfile_64x64
set macro_lef     $platform_dir/lef/$macro_master.lef
set macro_lib     $platform_dir/lib/NLDM/$macro_master.lib
set site_name     asap7sc7p5t

# Every threshold flavour that synthesis may map to, read at SS.
set cell_lefs     {}
set slow_libs     {}
foreach {flavour vt} {R RVT L LVT SL SLVT} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz
                   OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                   SEQ_%_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $group]
    }
}
lappend slow_libs $macro_lib
set rc_script     $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline at 1.6:1: a core of rows of 0.27 um, each 8 x rows + 24 sites
# of 0.054 um wide, with a 1.08 um margin. OUTLINE_ROWS is given only by
# the sizing trials.
set outline_rows        [setting_from_env OUTLINE_ROWS 443]
set core_margin         1.080
set core_width          [expr {(8 * $outline_rows + 24) * 0.054}]
set core_height         [expr {$outline_rows * 0.270}]
set die_width           [expr {$core_width + 2 * $core_margin}]
set die_height          [expr {$core_height + 2 * $core_margin}]
set die_area            [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core_area           [list [format %.3f $core_margin] [format %.3f $core_margin] \
                             [format %.3f [expr {$core_margin + $core_width}]] \
                             [format %.3f [expr {$core_margin + $core_height}]]]

# Thermal sensor and process monitor corner
set keep_out_size       25.0
set keep_out_layers     {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# Macro band above a south strip of 40 rows for the ingress pin registers.
# The channel is shared by the payload macros' pin edges inside a port
# group, and the edge strips keep room for units 3 and 7 beside the band.
set macro_band_bottom   11.88
set macro_halo          0.5
set macro_channel       10.0
set macro_edge_strip    8.0
set macro_min_channel   8.0
set macro_port_pattern  {gen_port\\?\[([0-9]+)\\?\]}
set macro_role_patterns {payload_low *u_buffer_low* payload_high *u_buffer_high* header *u_buffer_header*}

# Pins
set pin_layers_west     {M4 M6}
set pin_layers_east     {M4 M6}
set pin_layers_south    {M5 M7}
set pin_layers_north    {M5 M7}
set pin_corner_margin   1.0

# Taps and well ties
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# Scan
set scan_chain_count    16
set scan_fabric_chain   15
set scan_flop_map       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_core_clock     core_clk
set scan_fabric_clock   hclk
set sync_first_stage    {_sync\.stage\\?\[0\\?\]}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS
set rail_width          0.018
set strap_m5            {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set macro_strap_m5      {width 0.216 spacing 0.504 pitch 2.400 offset 0.600}
set m6_cut_pitch        0.078
set upper_cut_pitch     0.114

# The M6 straps and the doubled macro straps carry the macros' current out
# of the south band (run R2), and an M7 strap joins them to the mesh. M8 and
# M9 carry no signal, so the mesh packs 2 um straps, the deck's widest, at
# 1.2 um spacing on both layers. Ground comes first in each pattern.
set strap_m6            {width 0.576 spacing 2.124 pitch 5.400 offset 2.000}
set strap_m7            {width 0.544 spacing 4.856 pitch 10.800 offset 2.000}
set mesh_m8             {width 2.000 spacing 1.200 pitch 6.400 offset 1.344}
set mesh_m9             {width 2.000 spacing 1.200 pitch 6.400 offset 4.400}

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.45
set dont_use_cells      {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG* *_ASAP7_75t_R}

# ------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------

# One group holds the gates that late fixes take (a decode or enable term,
# a polarity, a mux leg, a compare bit) and two of the design's own scan
# flops, with one tie cell for all their inputs. The groups number 2% of
# the logic cells, within the plan's utilization bound. The reach bounds
# both the distance from a register to its nearest group and the distance
# at which a metal-only ECO still takes a spare.
set spare_prefix          spare_
set spare_share           0.02
set spare_max_utilization {base 43.0 final 47.0}
set spare_reach_um        30.0
set spare_tie_master      TIELOx1_ASAP7_75t_L
set spare_group {
    inv   INVx1_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    and2  AND2x2_ASAP7_75t_L  1
    or2   OR2x2_ASAP7_75t_L   1
    xor2  XOR2x2_ASAP7_75t_L  1
    xnor2 XNOR2x2_ASAP7_75t_L 1
    ao22  AO22x1_ASAP7_75t_L  1
    oai22 OAI22x1_ASAP7_75t_L 1
    flop  SDFHx1_ASAP7_75t_L  2
}
set spare_register_masters {^(SDFH|DFF|ICG|DHL|DLL)}
set spare_bin_um          10.0
set spare_clearance       1.0
set spare_regions {
    ingress     {^gen_port\\?\[[0-9]+\\?\]\.u_ingress\.}
    arbiter     {^u_arbiter\.}
    egress_west {^gen_unit\\?\[[0-3]\\?\]\.u_egress\.}
    egress_east {^gen_unit\\?\[[4-7]\\?\]\.u_egress\.}
    barrier     {^gen_unit\\?\[[0-9]+\\?\]\.u_barrier\.}
    monitor     {^gen_(ingress|egress)_monitor\\?\[[0-9]+\\?\]\.u_monitor\.}
    north       {^u_(regs|ahb_slave|request_fifo|response_fifo)\.}
}
