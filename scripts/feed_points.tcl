# ------------------------------------------------------------------
# feed_points.tcl : supply feed points from the bump array
# ------------------------------------------------------------------
#
# openroad -exit scripts/feed_points.tcl, from the repository root.
# FEED_DEF names a layout with the power grid (default the grid stage's
# DEF). Prints the [power] sources of the sign-off configuration.

source flow/settings.tcl

set def_file [setting_from_env FEED_DEF $build_dir/pdn/mcb.def]

# ------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------

# Each rail's bumps stand on a 50 um grid, VSS 25 um east and north of VDD.
# A 16 um pad lands on every M9 strap of its rail whose width lies wholly
# under it, and feeds it at the pad's centre and 6 um either side. Pads
# that leave the outline or touch the keep-out are not counted.
set bump_pitch    50.0
set rail_shift    25.0
set bump_columns  4
set first_row     8.5
set pad_size      16.0
set feed_offsets  {-6.0 0.0 6.0}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_def $def_file

set block   [ord::get_db_block]
set units   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die     [$block getDieArea]
set width   [expr {[$die xMax] / $units}]
set height  [expr {[$die yMax] / $units}]
set half    [expr {$pad_size / 2.0}]
lassign [lrange $die_area 2 3] die_x die_y
set keep_x  [expr {$die_x - $keep_out_size}]
set keep_y  [expr {$die_y - $keep_out_size}]

# The block sits on the array so that each rail keeps four columns of pads
# in the outline: the first VDD pad inside the west edge, the last VSS pad
# inside the east edge and the last VDD pad clear of the keep-out. The
# first VDD bump takes the middle of that range on a 0.5 um step, and its
# row at 8.5 um crosses the macro band.
set span      [expr {($bump_columns - 1) * $bump_pitch}]
set west_most $half
set east_most [expr {min($width - $half - $rail_shift - $span, $keep_x - $half - $span)}]
if {$east_most < $west_most} {
    error "feed: the outline holds fewer than $bump_columns columns of pads of each rail"
}
set first_x     [expr {round($west_most + $east_most) / 2.0}]
set bump_origin [list $power_net [list $first_x $first_row] \
                     $ground_net [list [expr {$first_x + $rail_shift}] [expr {$first_row + $rail_shift}]]]
puts [format "# first %s bump at (%.1f, %.1f) um, first %s bump at (%.1f, %.1f) um" \
          $power_net $first_x $first_row $ground_net [expr {$first_x + $rail_shift}] [expr {$first_row + $rail_shift}]]

# ------------------------------------------------------------------
# Pads and straps
# ------------------------------------------------------------------

foreach net [list $power_net $ground_net] {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps [expr {[$box xMin] / $units}] [expr {[$box xMax] / $units}] \
                [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]
        }
    }
    if {[llength $straps] == 0} {
        error "feed: no M9 strap of $net in $def_file"
    }

    set points {}
    set pads 0
    lassign [dict get $bump_origin $net] origin_x origin_y
    for {set x $origin_x} {$x + $half <= $width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $origin_y} {$y + $half <= $height} {set y [expr {$y + $bump_pitch}]} {
            if {$x - $half < 0.0 || $y - $half < 0.0} {
                continue
            }
            if {$x + $half > $keep_x && $y + $half > $keep_y} {
                continue
            }
            incr pads
            foreach {x0 x1 y0 y1} $straps {
                if {$x0 < $x - $half || $x1 > $x + $half} {
                    continue
                }
                if {$y0 > $y + [lindex $feed_offsets 0] || $y1 < $y + [lindex $feed_offsets end]} {
                    continue
                }
                foreach offset $feed_offsets {
                    lappend points [format {["M9", %7.3f, %6.1f]} [expr {($x0 + $x1) / 2.0}] [expr {$y + $offset}]]
                }
            }
        }
    }
    puts "# $net: $pads pads, [llength $points] feed points"
    puts "sources.$net = \["
    for {set index 0} {$index < [llength $points]} {incr index 6} {
        puts "  [join [lrange $points $index [expr {$index + 5}]] {, }],"
    }
    puts "\]"
}
