# ------------------------------------------------------------------
# picture.tcl : floorplan and routing pictures of a stage
# ------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
set stage [setting_from_env PICTURE_STAGE place]
set view  [setting_from_env PICTURE_VIEW floorplan]
read_def $build_dir/$stage/mcb.def

# The GUI writes no picture before it has fitted the layout once, and it
# takes absolute paths only.
set picture [file normalize [setting_from_env PICTURE $build_dir/$stage/$view.png]]
set block [ord::get_db_block]
gui::fit

# ------------------------------------------------------------------
# Units, found by register name
# ------------------------------------------------------------------

# Synthesis keeps the hierarchy in register names only. Each unit is a
# highlight group, whose colour the legend repeats.
set units {
    ingress  {group 2 colour #00ffff label "ingress ports"   patterns {gen_port*u_ingress*}}
    arbiter  {group 4 colour #ff0000 label "arbiter"         patterns {u_arbiter*}}
    egress   {group 1 colour #ffff00 label "egress"          patterns {*u_egress*}}
    barrier  {group 3 colour #ff00ff label "barrier slots"   patterns {*u_barrier*}}
    register {group 7 colour #6060ff label "registers, AHB"  patterns {u_regs* u_ahb_slave*}}
    fifo     {group 6 colour #c000c0 label "clock crossing"  patterns {u_request_fifo* u_response_fifo*}}
    monitor  {group 0 colour #00ff00 label "port monitors"   patterns {*u_monitor*}}
}

set unit_of  [dict create]
set counts   [dict create]
set frontier {}
if {$view in {floorplan spares}} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        if {[string match $spare_prefix* $name]} {
            continue
        }
        dict for {unit spec} $units {
            if {[lsearch -exact [lmap pattern [dict get $spec patterns] {string match $pattern $name}] 1] >= 0} {
                dict set unit_of $name $unit
                lappend frontier $inst
                break
            }
        }
    }
}

# ------------------------------------------------------------------
# Gates and buffers, by their nearest register
# ------------------------------------------------------------------

# Each unnamed cell joins the unit of the register that reaches it through
# the fewest nets. Clock, reset and scan-enable trees would join every
# unit, so nets with more pins than a logic fanout are not followed.
set fanout_limit 12
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set unit [dict get $unit_of [$inst getName]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $fanout_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name [$neighbour getName]
                if {[dict exists $unit_of $name] || [[$neighbour getMaster] getType] ne "CORE"} {
                    continue
                }
                dict set unit_of $name $unit
                lappend next $neighbour
            }
        }
    }
    set frontier $next
}

dict for {name unit} $unit_of {
    gui::highlight_inst $name [dict get $units $unit group]
    dict incr counts $unit
}
puts "picture: $view of $stage, [dict size $unit_of] cells by unit: $counts"

# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# Each group is marked by a cross at the centre of its cells.
set spare_marks 0
if {$view eq "spares"} {
    set dbu [$block getDbUnitsPerMicron]
    set group_points {}
    foreach inst [$block getInsts] {
        if {[regexp "^${spare_prefix}(.+_\[0-9\]+)_" [$inst getName] -> group]} {
            set box [$inst getBBox]
            dict lappend group_points $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    dict for {group points} $group_points {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        gui::add_label $x $y "+" "center" #ffffff 14
        incr spare_marks
    }
    puts "picture: $spare_marks spare groups marked"
}

# ------------------------------------------------------------------
# Pin edges and keep-out
# ------------------------------------------------------------------

lassign $die_area die_x0 die_y0 die_x1 die_y1
lassign $core_area core_x0 core_y0 core_x1 core_y1
set keep_y0    [expr {$die_y1 - $keep_out_size}]
set text_size  9
set text_color #e0e0e0

set quarter [expr {($die_x1 - $die_x0) / 4.0}]
for {set port 0} {$port < 4} {incr port} {
    gui::add_label [expr {$die_x0 + ($port + 0.5) * $quarter}] -3.0 "L2 port $port" "top center" $text_color $text_size
}

set span [expr {($core_y1 - $core_y0) / 4.0}]
for {set unit 0} {$unit < 4} {incr unit} {
    gui::add_label -4.0 [expr {$core_y1 - ($unit + 0.5) * $span}] "CU $unit" "right center" $text_color $text_size
}
set span [expr {($keep_y0 - $core_y0) / 4.0}]
for {set unit 4} {$unit < 8} {incr unit} {
    gui::add_label [expr {$die_x1 + 4.0}] [expr {$keep_y0 - ($unit - 3.5) * $span}] "CU $unit" "left center" $text_color $text_size
}

gui::add_label [expr {($die_x1 - $keep_out_size) / 2.0}] [expr {$die_y1 + 4.5}] \
    "AHB-Lite, events, clocks, resets, scan" "bottom center" $text_color $text_size
gui::add_label [expr {$die_x1 - $keep_out_size / 2.0}] [expr {$keep_y0 + $keep_out_size / 2.0}] \
    "keep-out" "center" $text_color $text_size

# ------------------------------------------------------------------
# Legend
# ------------------------------------------------------------------

set legend {}
dict for {unit spec} $units {
    if {[dict exists $counts $unit]} {
        lappend legend [dict get $spec label] [dict get $spec colour]
    }
}
if {$view in {floorplan spares}} {
    lappend legend "register-file macros" #c8f3a0
}
if {$spare_marks > 0} {
    lappend legend "+ spare group" #ffffff
}

set margin       16.0
set column_width [expr {($die_x1 - $die_x0 + 2 * $margin) / 4.0}]
set index 0
foreach {label colour} $legend {
    set x [expr {$die_x0 - $margin + 4.0 + ($index % 4) * $column_width}]
    set y [expr {-13.0 - ($index / 4) * 5.0}]
    gui::add_label $x $y $label "left center" $colour $text_size
    incr index
}
set legend_rows [expr {($index + 3) / 4}]

# ------------------------------------------------------------------
# Picture, without the supply mesh
# ------------------------------------------------------------------

# Microns per pixel: 0.33 gives a picture about 700 pixels wide
set resolution [setting_from_env PICTURE_RESOLUTION 0.33]
set area [list [expr {$die_x0 - $margin}] [expr {$die_y0 - 12.0 - 5.0 * $legend_rows}] \
               [expr {$die_x1 + $margin}] [expr {$die_y1 + 0.9 * $margin}]]
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
