# ------------------------------------------------------------------
# spares.tcl : spare cell clusters along the data flow
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/spares
file mkdir $stage_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/place/mcb.odb
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set revision [string map {mcb_ {}} $design_name]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------
# Registers and logic by region
# ------------------------------------------------------------------

# A register belongs to the first region whose pattern matches its name.
# Unnamed logic goes to the region that owns most registers in its bin,
# or in the bins around it.
proc region_of {name} {
    foreach {region pattern} $::spare_regions {
        if {[regexp $pattern $name]} {
            return $region
        }
    }
    return ""
}

set bin [expr {round($spare_bin_um * $dbu)}]
set bin_count {}
set owner {}
set members {}
set registers {}
set logic {}
set logic_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
        continue
    }
    if {[string match $spare_prefix* [$inst getName]]} {
        error "the placement already holds spare [$inst getName]"
    }
    incr logic_cells
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp $spare_register_masters [$master getName]]} {
        set region [region_of [$inst getName]]
        if {$region eq ""} {
            error "register [$inst getName] is in no spare region"
        }
        lappend registers [list $inst $region {*}[centre $inst]]
        lassign [centre $inst] x y
        dict incr bin_count "[expr {$x / $bin}],[expr {$y / $bin}],$region"
    } else {
        lappend logic [list $inst {*}[centre $inst]]
    }
}

proc bin_owner {bx by reach} {
    set best ""
    set best_count 0
    foreach {region pattern} $::spare_regions {
        set count 0
        for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
            for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
                if {[dict exists $::bin_count "$i,$j,$region"]} {
                    incr count [dict get $::bin_count "$i,$j,$region"]
                }
            }
        }
        if {$count > $best_count} {
            set best $region
            set best_count $count
        }
    }
    return $best
}

foreach {region pattern} $spare_regions {
    dict set members $region {}
}
foreach entry $registers {
    lassign $entry inst region x y
    dict lappend members $region [list $x $y]
}
set unowned 0
foreach entry $logic {
    lassign $entry inst x y
    set key "[expr {$x / $bin}],[expr {$y / $bin}]"
    if {![dict exists $owner $key]} {
        set region ""
        foreach reach {0 1 2 4} {
            set region [bin_owner [expr {$x / $bin}] [expr {$y / $bin}] $reach]
            if {$region ne ""} {
                break
            }
        }
        dict set owner $key $region
    }
    set region [dict get $owner $key]
    if {$region eq ""} {
        incr unowned
        continue
    }
    dict lappend members $region [list $x $y]
}
puts "spares: $logic_cells logic cells, [llength $registers] registers, $unowned cells far from any register"

# ------------------------------------------------------------------
# Quantity
# ------------------------------------------------------------------

set group_cells 1
set group_area  [expr {[um [[$db findMaster $spare_tie_master] getWidth]] * [um [[$db findMaster $spare_tie_master] getHeight]]}]
foreach {function cell count} $spare_group {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spare master $cell is not in the libraries"
    }
    incr group_cells $count
    set group_area [expr {$group_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}

# The share sets the count, and the plan's utilization bound caps it. The
# plan counts the core less the keep-out at its north-east corner.
set die       [$block getDieArea]
set keep_size [expr {round($keep_out_size * $dbu)}]
set keep_dx   [expr {[$core xMax] - max([$die xMax] - $keep_size, [$core xMin])}]
set keep_dy   [expr {[$core yMax] - max([$die yMax] - $keep_size, [$core yMin])}]
set core_um2  [expr {[um [$core dx]] * [um [$core dy]]}]
set plan_um2  [expr {$core_um2 - [um $keep_dx] * [um $keep_dy]}]
set rule_groups [expr {int(round($spare_share * $logic_cells / $group_cells))}]
set fit_groups  [expr {int(floor(([dict get $spare_max_utilization $revision] / 100.0 * $plan_um2 \
                                  - $cell_area - $macro_area) / $group_area))}]
set groups [expr {min($rule_groups, $fit_groups)}]
puts [format "spares: rule gives %d groups of %d cells, %d fit under %.1f%%, %d placed" \
          $rule_groups $group_cells $fit_groups [dict get $spare_max_utilization $revision] $groups]

# Every region takes at least one group, so an outline that leaves room for
# fewer groups than regions is refused rather than filled past the bound.
set region_count 0
foreach {region pattern} $spare_regions {
    if {[llength [dict get $members $region]] > 0} {
        incr region_count
    }
}
if {$groups < $region_count} {
    error [format "spares: %d groups fit under %.1f%%, fewer than the %d regions" \
               $fit_groups [dict get $spare_max_utilization $revision] $region_count]
}

# Groups go to the regions by their size, at least one each, largest
# remainder first.
set total 0
foreach {region pattern} $spare_regions {
    incr total [llength [dict get $members $region]]
}
set allotted {}
set remainders {}
set given 0
foreach {region pattern} $spare_regions {
    set size [llength [dict get $members $region]]
    if {$size == 0} {
        continue
    }
    set exact [expr {double($groups) * $size / $total}]
    set count [expr {max(1, int(floor($exact)))}]
    dict set allotted $region $count
    incr given $count
    lappend remainders [list $region [expr {$exact - floor($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $groups} {
        break
    }
    dict incr allotted [lindex $entry 0]
    incr given
}

# ------------------------------------------------------------------
# Cluster places
# ------------------------------------------------------------------

# Each region's cells are split into as many clusters as it has groups
# (k-means from farthest-point seeds), so the groups follow the cells.
proc nearest {x y centres} {
    set best 0
    set best_d2 Inf
    set index 0
    foreach centre $centres {
        lassign $centre cx cy
        set d2 [expr {double($x - $cx) * ($x - $cx) + double($y - $cy) * ($y - $cy)}]
        if {$d2 < $best_d2} {
            set best $index
            set best_d2 $d2
        }
        incr index
    }
    return [list $best $best_d2]
}

proc clusters {points count} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set mean [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    set centres [list [lindex $points [lindex [nearest {*}$mean $points] 0]]]
    while {[llength $centres] < $count} {
        set far_d2 -1
        foreach point $points {
            set d2 [lindex [nearest {*}$point $centres] 1]
            if {$d2 > $far_d2} {
                set far $point
                set far_d2 $d2
            }
        }
        lappend centres $far
    }
    for {set round 0} {$round < 15} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set index [lindex [nearest $x $y $centres] 0]
            lassign [lindex $sums $index] sx sy n
            lset sums $index [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set moved {}
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} {
                lappend moved [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
            } else {
                lappend moved [lindex $centres $index]
            }
            incr index
        }
        if {$moved eq $centres} {
            break
        }
        set centres $moved
    }
    return $centres
}

# Clusters keep out of the keep-out, and of the macros with their halos
# and channels, which hold the hold buffers.
set obstacles {}
set margin [expr {round($spare_clearance * $dbu)}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set macro_margin [expr {round(($macro_halo + $macro_channel / 2 + $spare_clearance) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
                                [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
    }
}
set inner [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + $margin}] \
                [expr {[$core xMax] - $margin}] [expr {[$core yMax] - $margin}]]

proc is_free {x y} {
    lassign $::inner x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $::obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# A place inside an obstacle moves to the nearest free point found on
# rings of growing radius.
proc clear_of_obstacles {x y} {
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set step [expr {round(0.5 * $::dbu)}]
    for {set ring 1} {$ring <= 200} {incr ring} {
        set radius [expr {$ring * $step}]
        set count [expr {8 * $ring}]
        for {set k 0} {$k < $count} {incr k} {
            set angle [expr {6.283185307 * $k / $count}]
            set px [expr {round($x + $radius * cos($angle))}]
            set py [expr {round($y + $radius * sin($angle))}]
            if {[is_free $px $py]} {
                return [list $px $py]
            }
        }
    }
    error "spare cluster at ([um $x], [um $y]) finds no free place"
}

set places {}
foreach {region pattern} $spare_regions {
    if {![dict exists $allotted $region]} {
        continue
    }
    set index 0
    foreach centre [clusters [dict get $members $region] [dict get $allotted $region]] {
        lappend places [list $region [format %02d $index] {*}[clear_of_obstacles {*}$centre]]
        incr index
    }
}

# ------------------------------------------------------------------
# Clock of each cluster
# ------------------------------------------------------------------

# A spare flop takes the ungated root of the domain that owns most
# registers around its cluster.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return [$net getName]
}

set roots {}
foreach port [list $scan_core_clock $scan_fabric_clock] {
    dict set roots [[[$block findBTerm $port] getNet] getName] $port
}
set votes {}
set place_points [lmap place $places {lrange $place 2 3}]
foreach entry $registers {
    lassign $entry inst region x y
    set root [clock_root $inst]
    if {![dict exists $roots $root]} {
        error "register [$inst getName] is clocked from $root, no clock port"
    }
    set index [lindex [nearest $x $y $place_points] 0]
    dict incr votes "$index,[dict get $roots $root]"
}

# ------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------

set tie_master [$db findMaster $spare_tie_master]
set spare_names {}
set tie_nets {}
set index 0
set placed_list [open $stage_dir/spares.tsv w]
puts $placed_list "# generated by flow/spares.tcl: one row per spare or tie cell"
puts $placed_list "name\tmaster\tregion\tgroup\tclock"
foreach place $places {
    lassign $place region group x y
    set clock $scan_core_clock
    if {[dict exists $votes "$index,$scan_fabric_clock"] &&
        (![dict exists $votes "$index,$scan_core_clock"] ||
         [dict get $votes "$index,$scan_fabric_clock"] > [dict get $votes "$index,$scan_core_clock"])} {
        set clock $scan_fabric_clock
    }
    set clock_net [[$block findBTerm $clock] getNet]
    incr index

    set base "$spare_prefix${region}_$group"
    set tie [odb::dbInst_create $block $tie_master ${base}_tie]
    set tie_net [odb::dbNet_create $block ${base}_tie_lo]
    [$tie findITerm L] connect $tie_net
    lappend spare_names ${base}_tie
    lappend tie_nets ${base}_tie_lo
    set cells [list $tie]
    puts $placed_list "${base}_tie\t$spare_tie_master\t$region\t$group\t-"

    foreach {function cell count} $spare_group {
        set master [$db findMaster $cell]
        for {set k 0} {$k < $count} {incr k} {
            set name ${base}_${function}_$k
            set inst [odb::dbInst_create $block $master $name]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            lappend cells $inst
            if {[regexp $spare_register_masters $cell]} {
                puts $placed_list "$name\t$cell\t$region\t$group\t$clock"
            } else {
                lappend spare_names $name
                puts $placed_list "$name\t$cell\t$region\t$group\t-"
            }
        }
    }

    # The group starts as three rows of cells at its place, and
    # legalization spreads it to the nearest free sites.
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set column 0
    set row 0
    set offset 0
    foreach inst $cells {
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr row
        if {$row == 3} {
            set row 0
            incr offset [[$inst getMaster] getWidth]
        }
    }
}
close $placed_list

# ------------------------------------------------------------------
# Legalization and protection
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

# Repair may neither size nor remove a spare gate or tie, nor buffer a tie
# net. The flops stay free until their tree is built, which a fixed sink
# stops.
foreach name $spare_names {
    set_dont_touch [get_cells $name]
}
foreach name $tie_nets {
    set_dont_touch [get_nets $name]
}

# ------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------

set group_centres {}
set group_cells_at {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(.+)_(\[0-9\]+)_" [$inst getName] -> region group]} {
        lassign [centre $inst] x y
        dict lappend group_cells_at "$region $group" [list $x $y]
    }
}
set group_list [open $stage_dir/groups.csv w]
puts $group_list "# generated by flow/spares.tcl: centre of each spare group after legalization"
puts $group_list "region,group,cells,x_um,y_um,flop_clock"
dict for {key points} $group_cells_at {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    lappend group_centres [list $cx $cy]
    puts [format "spares: group %-16s %3d cells at (%7.2f, %7.2f)" $key [llength $points] [um $cx] [um $cy]]
    lassign $key region group
    set flop [$block findInst "$spare_prefix${region}_${group}_flop_0"]
    set clock [expr {$flop eq "NULL" ? "-" : [dict get $roots [[[$flop findITerm CLK] getNet] getName]]}]
    puts $group_list [format "%s,%s,%d,%.2f,%.2f,%s" $region $group [llength $points] [um $cx] [um $cy] $clock]
}
close $group_list
set worst 0.0
foreach entry $registers {
    lassign $entry inst region x y
    set distance [expr {sqrt([lindex [nearest $x $y $group_centres] 1]) / $dbu}]
    if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
    }
}
puts [format "spares: %d groups, %d cells, reach %.1f um (%s)" \
          [llength $group_centres] [expr {[llength $group_centres] * $group_cells}] $worst $worst_name]
foreach {region count} $allotted {
    puts "spares: region $region [llength [dict get $members $region]] cells, $count groups"
}

# ------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db      $stage_dir/mcb.odb
write_def     $stage_dir/mcb.def
write_verilog -remove_cells [list $tap_master] $stage_dir/mcb.v
