# ------------------------------------------------------------------
# floorplan.tcl : outline, keep-out, macros, pins, taps and scan flops
# ------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $thread_count

# ------------------------------------------------------------------
# Netlist and libraries
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top_module

# ------------------------------------------------------------------
# Outline, rows and tracks
# ------------------------------------------------------------------

suppress_message PPL 70
initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name
source $tracks_script

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
lassign $die_area  die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set site_width [expr {[[lindex [$block getRows] 0] getSpacing] / double($dbu)}]

# ------------------------------------------------------------------
# Keep-out at the north-east corner
# ------------------------------------------------------------------

set keep_out [list [expr {$die_x1 - $keep_out_size}] [expr {$die_y1 - $keep_out_size}] $die_x1 $die_y1]
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1

create_blockage -region $keep_out
foreach layer $keep_out_layers {
    create_obstruction -region $keep_out -layer $layer
}

# Rows are shortened by hand because tapcell fills blocked rows too.
set keep_x0_dbu [expr {round($keep_x0 * $dbu)}]
set keep_y0_dbu [expr {round($keep_y0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y0_dbu || [$box xMax] <= $keep_x0_dbu} {
        continue
    }
    set name   [$row getName]
    set origin [$row getOrigin]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    set sites  [expr {($keep_x0_dbu - [lindex $origin 0]) / $step}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $step
    }
}

# ------------------------------------------------------------------
# Macros: four groups of three in the south band
# ------------------------------------------------------------------

# Instance names carry the ingress port and the buffer's role.
set macro_groups [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp $macro_port_pattern $name -> port]} {
        error "macro $name names no ingress port"
    }
    set role ""
    dict for {candidate pattern} $macro_role_patterns {
        if {[string match $pattern $name]} {
            set role $candidate
        }
    }
    if {$role eq "" || [dict exists $macro_groups $port $role]} {
        error "macro $name has no role of its own in port $port"
    }
    dict set macro_groups $port $role $name
}
if {[lsort -integer [dict keys $macro_groups]] ne {0 1 2 3}} {
    error "macros found for ports [dict keys $macro_groups], expected 0 to 3"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width     [expr {[$macro_master_db getWidth]  / double($dbu)}]
set back_to_back    [expr {2 * $macro_halo}]
set group_width     [expr {3 * $macro_width + $macro_channel + $back_to_back}]
set group_gap       [expr {($core_x1 - $core_x0 - 2 * $macro_edge_strip - 4 * $group_width) / 3.0}]
if {$group_gap < $macro_min_channel + $back_to_back} {
    error "outline too narrow: gap between macro groups is $group_gap um"
}

proc snap_to_sites {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

# West groups face east at their header macro, east groups mirror them,
# so both header macros face the centre channel.
for {set port 0} {$port < 4} {incr port} {
    set payload_low  [dict get $macro_groups $port payload_low]
    set payload_high [dict get $macro_groups $port payload_high]
    set header       [dict get $macro_groups $port header]
    set x [expr {$core_x0 + $macro_edge_strip + $port * ($group_width + $group_gap)}]
    if {$port < 2} {
        set row [list $payload_low MY $payload_high R0 $header MY]
        set gaps [list $macro_channel $back_to_back]
    } else {
        set row [list $header R0 $payload_high MY $payload_low R0]
        set gaps [list $back_to_back $macro_channel]
    }
    foreach {name orient} $row gap [concat $gaps 0] {
        place_macro -macro_name $name -location [list [snap_to_sites $x] $macro_band_bottom] -orientation $orient
        set x [expr {$x + $macro_width + $gap}]
    }
}

# ------------------------------------------------------------------
# Taps, with rows cut around the macro halos
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------
# Pins in edge order
# ------------------------------------------------------------------

proc bus_bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set bit_name [$bterm getName]
        if {[string first "$name\[" $bit_name] == 0} {
            regexp {\[([0-9]+)\]$} $bit_name -> index
            lappend bits [list $index $bit_name]
        }
    }
    if {$bits eq {}} {
        error "no port $name"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_list {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[bus_bits $name]
    }
    return $pins
}

proc snap_to_track {layer_name along} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set dbu   [$block getDbUnitsPerMicron]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set origin [lindex $tracks 0]
    set step   [expr {[lindex $tracks 1] - $origin}]
    set index  [expr {round(($along * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Pins are spread evenly from 'first' towards 'last', alternating layers.
proc place_edge_pins {side pins first last layers} {
    global die_x1 die_y1 placed_pins
    set count [llength $pins]
    set step  [expr {($last - $first) / double($count)}]
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [snap_to_track $layer [expr {$first + ($index + 0.5) * $step}]]
        if {[dict exists $placed_pins $layer $side $along]} {
            error "pin $pin collides with [dict get $placed_pins $layer $side $along] on $layer"
        }
        dict set placed_pins $layer $side $along $pin
        switch $side {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_y1] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
set placed_pins [dict create]

# South: one quarter per L2 port, mirrored in the east half like the macros
set quarter [expr {($die_x1 - $die_x0) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    set fields [lmap field {valid data be parity header credit} {string cat l2_${port}_ $field}]
    set pins   [port_list $fields]
    if {$port >= 2} {
        set pins [lreverse $pins]
    }
    set first  [expr {$die_x0 + $port * $quarter + $pin_corner_margin}]
    set last   [expr {$first + $quarter - 2 * $pin_corner_margin}]
    place_edge_pins south $pins $first $last $pin_layers_south
}

# West: units 0 to 3 from north to south
set unit_fields {valid data be parity offset last credit arm_valid arm_slot arm_bytes done_valid done_slot}
set span [expr {($core_y1 - $core_y0) / 4.0}]
for {set unit 0} {$unit < 4} {incr unit} {
    set pins  [port_list [lmap field $unit_fields {string cat cu_${unit}_ $field}]]
    set first [expr {$core_y1 - $unit * $span}]
    place_edge_pins west $pins $first [expr {$first - $span}] $pin_layers_west
}

# East: units 4 to 7 from north to south, below the keep-out
set east_top [expr {$keep_y0 - $pin_corner_margin}]
set span [expr {($east_top - $core_y0) / 4.0}]
for {set unit 4} {$unit < 8} {incr unit} {
    set pins  [port_list [lmap field $unit_fields {string cat cu_${unit}_ $field}]]
    set first [expr {$east_top - ($unit - 4) * $span}]
    place_edge_pins east $pins $first [expr {$first - $span}] $pin_layers_east
}

# North: events and scan inputs, AHB-Lite with the clocks near the centre,
# then scan outputs, all west of the keep-out
set north_pins [port_list {
    pm_event scan_en scan_in
    hsel haddr htrans hwrite hsize hready hwdata hresetn hclk
    core_clk core_rst_n hreadyout hresp hrdata scan_out
}]
place_edge_pins north $north_pins $core_x0 [expr {$keep_x0 - $pin_corner_margin}] $pin_layers_north

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the pin map"
    }
}

# ------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------

scan_swap_flops $scan_flop_map

# ------------------------------------------------------------------
# Save
# ------------------------------------------------------------------

file mkdir $build_dir/floorplan
write_db  $build_dir/floorplan/mcb.odb
write_def $build_dir/floorplan/mcb.def
