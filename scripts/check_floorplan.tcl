# ------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ------------------------------------------------------------------

# Run in openroad from the repository root. CHECK_DEF names the layout
# (default: the placed DEF with its spare cells, of the revision in DESIGN).

# ------------------------------------------------------------------
# Targets from the plan
# ------------------------------------------------------------------

set target_utilization  {base {42.0 43.0} final {45.0 47.0}}
set target_keep_out     25.0
set target_keep_layers  {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set target_top_signal   M7
set target_orients      {R0 MY}
set target_channel      8.0
set target_halo         0.5
set target_macros       12
set target_chains       16
set target_spare_reach  30.0
set target_fabric_chain 15
set target_pins {
    south {layers {M5 M7} ports {l2_*}}
    west  {layers {M4 M6} ports {cu_0_* cu_1_* cu_2_* cu_3_*}}
    east  {layers {M4 M6} ports {cu_4_* cu_5_* cu_6_* cu_7_*}}
    north {layers {M5 M7} ports {h* pm_event* core_clk core_rst_n scan_*}}
}

set failures 0
proc figure {name value {verdict ok}} {
    global failures
    puts [format "%-34s %-28s %s" $name $value $verdict]
    if {$verdict ne "ok"} {
        incr failures
    }
}
proc judge {condition} {
    return [expr {[uplevel 1 [list expr $condition]] ? "ok" : "MISS"}]
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

source flow/settings.tcl
set revision [string map {mcb_ {}} $design_name]
if {![dict exists $target_utilization $revision]} {
    puts "check_floorplan: no utilization target for $design_name"
    exit 2
}
set def_file [setting_from_env CHECK_DEF $build_dir/spares/mcb.def]
if {![file readable $def_file]} {
    puts "check_floorplan: cannot read $def_file"
    exit 2
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
if {[catch {read_def $def_file} message]} {
    puts "check_floorplan: $def_file: $message"
    exit 2
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$die dx] == 0 || [$core dx] == 0 || [llength [$block getInsts]] == 0} {
    puts "check_floorplan: $def_file holds no placed design"
    exit 2
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# ------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------

set top_layer [lindex [split $signal_layers -] end]
figure settings_top_signal_layer $top_layer \
    [judge {[[$tech findLayer $top_layer] getRoutingLevel] <= [[$tech findLayer $target_top_signal] getRoutingLevel]}]
figure settings_keep_out_um $keep_out_size [judge {$keep_out_size >= $target_keep_out}]
figure settings_keep_out_layers [join $keep_out_layers ,] \
    [judge {[lsort $keep_out_layers] eq [lsort $target_keep_layers]}]
figure settings_macro_channel_um $macro_min_channel [judge {$macro_min_channel >= $target_channel}]
figure settings_macro_halo_um $macro_halo [judge {$macro_halo >= $target_halo}]
figure settings_scan_chains $scan_chain_count [judge {$scan_chain_count == $target_chains}]

# ------------------------------------------------------------------
# Outline and keep-out
# ------------------------------------------------------------------

set die_width  [um [$die dx]]
set die_height [um [$die dy]]
figure die_um [format "%.3f x %.3f" $die_width $die_height]
figure aspect_ratio [format "%.3f" [expr {$die_width / $die_height}]] \
    [judge {abs($die_width / $die_height - 1.6) <= 0.05}]

set keep_size [expr {round($target_keep_out * $dbu)}]
set keep_out  [list [expr {[$die xMax] - $keep_size}] [expr {[$die yMax] - $keep_size}] [$die xMax] [$die yMax]]
lassign $keep_out keep_x0 keep_y0 keep_x1 keep_y1
set keep_core [list [expr {max($keep_x0, [$core xMin])}] [expr {max($keep_y0, [$core yMin])}] \
                   [expr {min($keep_x1, [$core xMax])}] [expr {min($keep_y1, [$core yMax])}]]

set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[covers [corners $box] $keep_out]} {
        lappend covered [[$box getTechLayer] getName]
    }
}
set missing {}
foreach layer $target_keep_layers {
    if {$layer ni $covered} {
        lappend missing $layer
    }
}
figure keep_out_obstructed_layers [llength [lsort -unique $covered]] [judge {$missing eq {}}]

set blocked 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [corners [$blockage getBBox]] $keep_core]} {
        set blocked 1
    }
}
figure keep_out_placement_blockage $blocked [judge {$blocked}]

set cells_inside 0
foreach inst [$block getInsts] {
    if {[overlap [corners [$inst getBBox]] $keep_out]} {
        incr cells_inside
    }
}
figure keep_out_cells $cells_inside [judge {$cells_inside == 0}]

set shapes_inside 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlap [corners $wire] $keep_out]} {
                incr shapes_inside
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[overlap [corners $shape] $keep_out]} {
                incr shapes_inside
            }
        }
    }
}
figure keep_out_wires $shapes_inside [judge {$shapes_inside == 0}]

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area  0.0
set spare_area 0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob -- [$master getType] {
        BLOCK* {
            set macro_area [expr {$macro_area + $area}]
        }
        CORE_WELLTAP - ENDCAP* {
            set tap_area [expr {$tap_area + $area}]
        }
        CORE_SPACER - CORE_ANTENNACELL {
        }
        default {
            if {![string match DECAP* [$master getName]]} {
                set cell_area [expr {$cell_area + $area}]
                incr cell_count
                if {[string match $spare_prefix* [$inst getName]]} {
                    set spare_area [expr {$spare_area + $area}]
                    incr spare_count
                }
            }
        }
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
lassign $keep_core keep_core_x0 keep_core_y0 keep_core_x1 keep_core_y1
set keep_area [expr {[um [expr {$keep_core_x1 - $keep_core_x0}]] * [um [expr {$keep_core_y1 - $keep_core_y0}]]}]
set plan_utilization    [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keep_area)}]
set bare_utilization    [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_area - $keep_area)}]
set signoff_utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
lassign [dict get $target_utilization $revision] low high
figure placed_cells $cell_count
figure placed_cells_without_spares [expr {$cell_count - $spare_count}]
figure spare_cells $spare_count [judge {$spare_count > 0}]
figure cell_area_um2 [format "%.1f" $cell_area]
figure spare_area_um2 [format "%.1f" $spare_area]
figure macro_area_um2 [format "%.1f" $macro_area]
figure tap_area_um2 [format "%.1f" $tap_area]
figure core_less_keep_out_um2 [format "%.1f" [expr {$core_area - $keep_area}]]
figure utilization_plan_pct [format "%.2f" $plan_utilization] \
    [judge {$plan_utilization >= $low && $plan_utilization <= $high}]
figure utilization_plan_without_spares_pct [format "%.2f" $bare_utilization]
figure utilization_signoff_pct [format "%.2f" $signoff_utilization]

# ------------------------------------------------------------------
# Spare reach: each register to the centre of its nearest spare group
# ------------------------------------------------------------------

set group_points {}
set registers {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[regexp "^${spare_prefix}(.+_\[0-9\]+)_" [$inst getName] -> group]} {
        dict lappend group_points $group $point
    } elseif {[regexp $spare_register_masters [[$inst getMaster] getName]]} {
        lappend registers $point
    }
}
set centres {}
dict for {group points} $group_points {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set reach 0.0
foreach point $registers {
    lassign $point x y
    set nearest Inf
    foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    set reach [expr {max($reach, $nearest)}]
}
figure spare_groups [llength $centres] [judge {[llength $centres] > 0}]
figure spare_reach_um [format "%.1f" [um $reach]] [judge {[um $reach] <= $target_spare_reach}]

# ------------------------------------------------------------------
# Pins: side, layer, order and the keep-out edges
# ------------------------------------------------------------------

proc pin_side {box} {
    global die
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set wrong_side  0
set wrong_layer 0
set along_keep  0
set unmapped    0
set spans [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side rule} $target_pins {
        foreach pattern [dict get $rule ports] {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {$expected eq ""} {
        incr unmapped
        puts "  no side for $name"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [pin_side $box]
            if {$side ne $expected} {
                incr wrong_side
                puts "  $name on the $side edge, not $expected"
            }
            if {[[$box getTechLayer] getName] ni [dict get $target_pins $expected layers]} {
                incr wrong_layer
                puts "  $name on [[$box getTechLayer] getName]"
            }
            if {($side eq "north" && [$box xMax] > $keep_x0) ||
                ($side eq "east"  && [$box yMax] > $keep_y0)} {
                incr along_keep
                puts "  $name lies along the keep-out"
            }
            if {[regexp {^(l2_[0-9]+|cu_[0-9]+)_} $name -> group]} {
                set along [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
                if {![dict exists $spans $group]} {
                    dict set spans $group [list $along $along]
                }
                lassign [dict get $spans $group] first last
                dict set spans $group [list [expr {min($first, $along)}] [expr {max($last, $along)}]]
            }
        }
    }
}
figure pins_unmapped $unmapped [judge {$unmapped == 0}]
figure pins_wrong_side $wrong_side [judge {$wrong_side == 0}]
figure pins_wrong_layer $wrong_layer [judge {$wrong_layer == 0}]
figure pins_along_keep_out $along_keep [judge {$along_keep == 0}]

# L2 ports run west to east, units north to south on each side
set out_of_order 0
foreach {before after direction} {
    l2_0 l2_1 up l2_1 l2_2 up l2_2 l2_3 up
    cu_0 cu_1 down cu_1 cu_2 down cu_2 cu_3 down
    cu_4 cu_5 down cu_5 cu_6 down cu_6 cu_7 down
} {
    lassign [dict get $spans $before] before_low before_high
    lassign [dict get $spans $after]  after_low after_high
    if {($direction eq "up" && $after_low <= $before_high) ||
        ($direction eq "down" && $after_high >= $before_low)} {
        incr out_of_order
        puts "  $after does not follow $before"
    }
}
figure pin_groups_out_of_order $out_of_order [judge {$out_of_order == 0}]

# ------------------------------------------------------------------
# Macros: orientation, halo and the channel at each pin edge
# ------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
figure macros [llength $macros] [judge {[llength $macros] == $target_macros}]

set halo [expr {round($target_halo * $dbu)}]
set narrowest 1e9
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    set orient [$macro getOrient]
    if {$orient ni $target_orients} {
        figure "orientation $name" $orient MISS
    }
    if {[$macro getPlacementStatus] ni {LOCKED FIRM COVER}} {
        figure "status $name" [$macro getPlacementStatus] MISS
    }

    # Pins of the register file lie on the cell's west edge, east when mirrored
    set facing [expr {$orient eq "MY" ? "east" : "west"}]
    set channel [expr {$facing eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {$facing eq "east" && [$other_box xMin] >= [$box xMax]} {
            set channel [expr {min($channel, [$other_box xMin] - [$box xMax])}]
        }
        if {$facing eq "west" && [$other_box xMax] <= [$box xMin]} {
            set channel [expr {min($channel, [$box xMin] - [$other_box xMax])}]
        }
    }
    set narrowest [expr {min($narrowest, [um $channel])}]
    if {[um $channel] < $target_channel} {
        figure "channel $name" [format "%.2f um" [um $channel]] MISS
    }

    set halo_box [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [[$inst getMaster] getType] ne "BLOCK" && [overlap [corners [$inst getBBox]] $halo_box]} {
            figure "halo $name" [$inst getName] MISS
            break
        }
    }
}
figure narrowest_channel_um [format "%.2f" $narrowest] [judge {$narrowest >= $target_channel}]

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return open
        }
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
        }
    }
    return unknown
}

# Nets that a net reaches through buffers and inverters placed by repairs
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc driver_master {net} {
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [[[$iterm getInst] getMaster] getName]
            }
        }
    }
    return ""
}

# Spare flops stay off the chains until an ECO takes them, with their
# scan inputs tied low.
set scan_flops [dict create]
set spare_flops 0
set spare_flops_untied 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        incr spare_flops
        foreach pin {SI SE} {
            if {![regexp {^TIELO} [driver_master [[$inst findITerm $pin] getNet]]]} {
                incr spare_flops_untied
            }
        }
        continue
    }
    dict set scan_flops $inst 0
}

set scan_en_nets [buffered_nets [[$block findBTerm scan_en] getNet]]
set chains_found 0
set crossings 0
set chained 0
set bad_links 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_term  [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        figure "chain $chain" "no scan ports" MISS
        continue
    }
    set net    [$in_term getNet]
    set length 0
    set clocks {}
    set last   ""
    while {1} {
        set next ""
        foreach reached [buffered_nets $net] {
            foreach iterm [$reached getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq "" || [dict get $scan_flops $next]} {
            break
        }
        dict set scan_flops $next 1
        if {[[$next findITerm SE] getNet] ni $scan_en_nets} {
            incr bad_links
        }
        lappend clocks [clock_source $next]
        set last $next
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set ends [expr {[$out_term getNet] in [buffered_nets $net] && $length > 0}]
    set clocks [lsort -unique $clocks]
    set expected [expr {$chain == $target_fabric_chain ? $scan_fabric_clock : $scan_core_clock}]
    set verdict [judge {$ends && $clocks eq [list $expected]}]
    if {$ends && $last ne "" && [regexp $sync_first_stage [$last getName]]} {
        set verdict MISS
        puts "  chain $chain ends on synchronizer stage [$last getName]"
    }
    figure "chain $chain" "$length on [join $clocks ,]" $verdict
    if {$ends} {
        incr chains_found
    }
    if {[llength $clocks] > 1} {
        incr crossings
    }
    incr chained $length
}
figure chains_complete $chains_found [judge {$chains_found == $target_chains}]
figure chains_crossing_clocks $crossings [judge {$crossings == 0}]
figure scan_flops_unchained [expr {[dict size $scan_flops] - $chained}] [judge {[dict size $scan_flops] == $chained}]
figure scan_enable_misses $bad_links [judge {$bad_links == 0}]
figure spare_flops_off_chain $spare_flops
figure spare_scan_pins_untied $spare_flops_untied [judge {$spare_flops_untied == 0}]

set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
figure flops_without_scan $plain_flops [judge {$plain_flops == 0}]

# ------------------------------------------------------------------
# Signal layers
# ------------------------------------------------------------------

set top_level [[$tech findLayer $target_top_signal] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
figure signal_wires_above_top_layer $high_wires [judge {$high_wires == 0}]

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: FAIL, $failures misses in $def_file"
    exit 1
}
puts "check_floorplan: PASS, $def_file"
exit 0
