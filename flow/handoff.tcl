# ------------------------------------------------------------------
# handoff.tcl : hand-off views of the routed layout
# ------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $thread_count
set start_time  [clock milliseconds]
set view        [setting_from_env HANDOFF_VIEW lef]
set handoff_dir [setting_from_env HANDOFF_DIR $build_dir/handoff]
file mkdir $handoff_dir

# Timing views are written one corner to a session, because with several
# corners loaded the fast view takes the slow clock-to-output times. The
# constraints are written with both sign-off corners loaded, so that each
# port budget counts from a register near the mean clock arrival at both.
switch $view {
    lef - spef {
        set corners {}
    }
    sdc {
        set mode    [setting_from_env HANDOFF_MODE func]
        set corners {ss ff}
    }
    liberty {
        set corner  [setting_from_env HANDOFF_CORNER ss]
        set corners [list $corner]
    }
    default {
        error "unknown hand-off view $view"
    }
}

# ------------------------------------------------------------------
# Routed layout and libraries
# ------------------------------------------------------------------

if {[llength $corners] > 0} {
    define_corners {*}$corners
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach corner_name $corners {
    set corner_tag _[string toupper $corner_name]_
    foreach lib $slow_libs {
        read_liberty -corner $corner_name [string map [list _SS_ $corner_tag] $lib]
    }
}

# OpenROAD writes the constraints, and it reads the layout from the DEF.
if {$view eq "sdc"} {
    read_def $build_dir/final/mcb.def
} else {
    read_db $build_dir/final/mcb.odb
}
set written {}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

if {$view eq "lef"} {
    set lef_file $handoff_dir/mcb.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # The abstract blocks each layer over the whole die, the keep-out too.
    # Every die-wide obstruction is split into two that leave the north-east
    # corner free, because the chip places its sensor there.
    lassign $die_area die_x0 die_y0 die_x1 die_y1
    set keep_x0 [format %.3f [expr {$die_x1 - $keep_out_size}]]
    set keep_y0 [format %.3f [expr {$die_y1 - $keep_out_size}]]
    set abstract [open $lef_file]
    set lines [split [read -nonewline $abstract] \n]
    close $abstract
    set split_count 0
    set abstract [open $lef_file w]
    foreach line $lines {
        if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]
                && $x0 == $die_x0 && $y0 == $die_y0 && $x1 == $die_x1 && $y1 == $die_y1} {
            puts $abstract "${indent}RECT  $die_x0 $die_y0 $die_x1 $keep_y0 ;"
            puts $abstract "${indent}RECT  $die_x0 $keep_y0 $keep_x0 $die_y1 ;"
            incr split_count
        } else {
            puts $abstract $line
        }
    }
    close $abstract
    if {$split_count == 0} {
        error "$lef_file has no die-wide obstruction to leave the keep-out free in"
    }
    puts "handoff: keep-out left free on $split_count layers"
    lappend written $lef_file
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit's extraction rules hold a single model, so one SPEF serves every
# corner.
if {$view eq "spef"} {
    set spef_file $handoff_dir/mcb.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    lappend written $spef_file
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

if {$view eq "sdc"} {
    set sdc_file $handoff_dir/mcb_$mode.sdc
    read_spef $handoff_dir/mcb.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -no_timestamp $sdc_file
    lappend written $sdc_file
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

if {$view eq "liberty"} {
    set lib_file $handoff_dir/mcb_$corner.lib
    read_spef -corner $corner $handoff_dir/mcb.spef
    set ::clock_tree_built 1

    # The functional constraints are read without set_driving_cell. A timing
    # model counts the driver of the clock port into every arc, and the chip
    # times its own drivers.
    set constraints [open constraints/func.sdc]
    set lines [split [read $constraints] \n]
    close $constraints
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set view_sdc [file tempfile view_sdc_file .sdc]
    puts $view_sdc [join $kept \n]
    close $view_sdc
    read_sdc $view_sdc_file
    file delete $view_sdc_file
    puts "handoff: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

    write_timing_model -corner $corner -library_name mcb_$corner -cell_name $top_module $lib_file
    lappend written $lib_file
}

puts "handoff: wrote [join $written] in [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
