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
# corners loaded the fast view takes the slow clock-to-output times.
switch $view {
    lef - netlist - spef {
        set corner {}
    }
    sdc {
        set mode   [setting_from_env HANDOFF_MODE func]
        set corner [setting_from_env HANDOFF_CORNER ss]
    }
    liberty {
        set corner [setting_from_env HANDOFF_CORNER ss]
    }
    default {
        error "unknown hand-off view $view"
    }
}

# ------------------------------------------------------------------
# Routed layout and libraries
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
if {$corner ne {}} {
    set corner_tag _[string toupper $corner]_
    foreach lib $slow_libs {
        read_liberty [string map [list _SS_ $corner_tag] $lib]
    }
}

# The constraints are resolved by OpenSTA, which reads the hand-off netlist.
if {$view eq "sdc"} {
    read_verilog $handoff_dir/mcb.v
    link_design $top_module
} else {
    read_db $build_dir/final/mcb.odb
}
set written {}

# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

# Every layer in use is obstructed over the whole outline, the keep-out
# included, and the load step checks that for M1 to M9.
if {$view eq "lef"} {
    set lef_file $handoff_dir/mcb.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    lappend written $lef_file
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Taps and fillers carry no logic and are left out of both netlists, so the
# two differ only in their supply pins.
if {$view eq "netlist"} {
    set physical_cells [list $tap_master]
    foreach flavour {R L SL} {
        lappend physical_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    write_verilog -remove_cells $physical_cells $handoff_dir/mcb.v
    write_verilog -include_pwr_gnd -remove_cells $physical_cells $handoff_dir/mcb_pg.v

    # The register file's Liberty view has no supply pins, so the writer
    # leaves the macros' supplies out. They are added from the layout.
    set netlist_file [open $handoff_dir/mcb_pg.v]
    set text [read $netlist_file]
    close $netlist_file
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set supplies {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend supplies ".[[$iterm getMTerm] getName]([[$iterm getNet] getName])"
            }
        }
        set master_name [[$inst getMaster] getName]
        set inst_name [string map {\\ {}} [$inst getName]]
        set at [string first "$master_name \\$inst_name " $text]
        if {$at < 0} {
            set at [string first "$master_name $inst_name " $text]
        }
        set open_at [string first ( $text $at]
        if {$at < 0 || $open_at < 0 || [llength $supplies] == 0} {
            error "no supply connections for [$inst getName] in mcb_pg.v"
        }
        set text [string replace $text $open_at $open_at "([join $supplies {, }],\n    "]
    }
    set netlist_file [open $handoff_dir/mcb_pg.v w]
    puts -nonewline $netlist_file $text
    close $netlist_file
    lappend written $handoff_dir/mcb.v $handoff_dir/mcb_pg.v
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules with a single model, so one SPEF
# serves every corner.
if {$view eq "spef"} {
    set spef_file $handoff_dir/mcb.spef
    set extract_options [setting_from_env HANDOFF_EXTRACT_OPTIONS {}]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extract_options
    write_spef $spef_file
    lappend written $spef_file
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The rising-edge arrival at a clock pin, early and late, in ps
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $early $late]
        }
    }
    error "no rising clock arrives at [get_full_name $pin]"
}

# The project's constraints take each port budget from a register near the
# mean clock arrival (-reference_pin). The hand-off SDC stands alone, so
# each such delay is written as a number from the clock edge at the port:
# the reference pin's late arrival for -max and its early one for -min,
# which is what the timer takes from that pin, added to an input delay and
# taken off an output delay.
if {$view eq "sdc"} {
    set sdc_file $handoff_dir/mcb_${mode}_$corner.sdc
    read_spef $handoff_dir/mcb.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc

    # Port slack with the reference pins, for the load step to compare
    set slack_file $handoff_dir/logs/ports_${mode}_$corner.txt
    file mkdir [file dirname $slack_file]
    set slacks [open $slack_file w]
    foreach port [get_ports *] {
        puts $slacks [format "%s %s %s" [get_full_name $port] \
                          [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $slacks

    set raw_file [file tempfile raw_name .sdc]
    close $raw_file
    write_sdc -no_timestamp -digits 4 $raw_name
    set raw_file [open $raw_name]
    set lines [split [read -nonewline $raw_file] \n]
    close $raw_file
    file delete $raw_name

    set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
    set references [dict create]
    set resolved {}
    foreach line $lines {
        if {![regexp $pattern $line -> command direction value before pin_name after]} {
            lappend resolved $line
            continue
        }
        if {![regexp -- {-clock \[get_clocks \{(\S+)\}\]} $before -> clock]
                || [regexp -- {-clock_fall|-rise|-fall} "$before $after"]} {
            error "cannot resolve: $line"
        }
        if {![dict exists $references $clock]} {
            dict set references $clock [list $pin_name {*}[clock_arrival [get_pins $pin_name]]]
        }
        lassign [dict get $references $clock] reference_pin early late
        if {[regexp -- {-max} $before]} {
            set arrival $late
        } elseif {[regexp -- {-min} $before]} {
            set arrival $early
        } else {
            error "cannot resolve, neither -min nor -max: $line"
        }
        set sign [expr {$direction eq "input" ? 1 : -1}]
        set value [format %.4f [expr {$value + $sign * $arrival}]]
        lappend resolved "$command $value $before $after"
    }
    if {[dict size $references] == 0} {
        error "constraints/$mode.sdc gave no port delay with a reference pin"
    }

    set sdc [open $sdc_file w]
    puts $sdc "# [file tail $sdc_file] : mode $mode at [string toupper $corner], $design_name, ps and fF"
    puts $sdc "#"
    puts $sdc "# Port delays count from the clock edge at the clock port. Each holds"
    puts $sdc "# the clock's arrival at the register below, late for -max and early"
    puts $sdc "# for -min, as measured on this layout at this corner."
    dict for {clock reference} $references {
        lassign $reference reference_pin early late
        puts $sdc [format "#   %-9s early %9.3f  late %9.3f  %s" $clock $early $late $reference_pin]
    }
    foreach line $resolved {
        if {![string match "#*" $line]} {
            puts $sdc $line
        }
    }
    close $sdc
    dict for {clock reference} $references {
        puts "handoff: $clock arrives at [lindex $reference 0], [lindex $reference 1] to [lindex $reference 2] ps"
    }
    lappend written $sdc_file
}

# ------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------

# The model is written from the corner's hand-off SDC without its
# set_driving_cell lines. A timing model counts the driver of the clock
# port into every arc, and the chip times its own drivers.
if {$view eq "liberty"} {
    set lib_file $handoff_dir/mcb_$corner.lib
    read_spef $handoff_dir/mcb.spef

    set constraints [open $handoff_dir/mcb_func_$corner.sdc]
    set lines [split [read $constraints] \n]
    close $constraints
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set view_sdc [file tempfile view_sdc_file .sdc]
    puts $view_sdc [join $kept \n]
    close $view_sdc
    read_sdc $view_sdc_file
    file delete $view_sdc_file
    puts "handoff: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

    write_timing_model -library_name mcb_$corner -cell_name $top_module $lib_file
    lappend written $lib_file
}

puts "handoff: wrote [join $written] in [format %.1f [expr {([clock milliseconds] - $start_time) / 1000.0}]] s"
