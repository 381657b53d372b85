# ------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew per clock
# ------------------------------------------------------------------
#
# openroad -exit scripts/clock_report.tcl, from the repository root.
# CLOCK_DEF names the layout (default the final DEF), CLOCK_SPEF its
# parasitics (default the ECO stage's SPEF where it exists; without one
# the wires are estimated from the placement).

source flow/settings.tcl

set def_file  [setting_from_env CLOCK_DEF $build_dir/final/mcb.def]
set spef_file [setting_from_env CLOCK_SPEF $build_dir/eco/mcb.spef]
set scenes    {slow typical fast}
if {![file exists $def_file]} {
    error "no layout at $def_file"
}

# ------------------------------------------------------------------
# Layout, libraries and constraints
# ------------------------------------------------------------------

define_corners {*}$scenes
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
foreach lib $slow_libs {
    foreach scene $scenes corner {SS TT FF} {
        read_liberty -corner $scene [string map [list _SS_ _${corner}_] $lib]
    }
}
read_def $def_file

set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

if {[file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted ($spef_file)"
} else {
    source $rc_script
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ------------------------------------------------------------------
# Clock arrival at every register, clock gate and macro clock pin
# ------------------------------------------------------------------

# The arrival of a rising edge at the pin, midway between its early and
# late value, so the derates count once on each side.
proc rising_arrival {pin scene} {
    sta::redirect_string_begin
    report_arrival -scene $scene $pin
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
            return [list $clock [expr {($early + $late) / 2.0}]]
        }
    }
    return {}
}

set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set sinks [dict create register [all_registers -clock_pins] macro {} gate $gate_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
            dict lappend sinks macro $pin
        }
    }
}

# A sink that no clock reaches is a broken tree, so it fails the report.
set arrivals [dict create]
set unclocked {}
dict for {kind pins} $sinks {
    foreach pin $pins {
        foreach scene $scenes {
            set found [rising_arrival $pin $scene]
            if {$found ne {}} {
                lassign $found clock time
                dict lappend arrivals [list $clock $scene $kind] $time
            } elseif {$scene eq "slow"} {
                lappend unclocked [get_full_name $pin]
            }
        }
    }
}

# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

puts "clock report: [file tail $def_file], wires $parasitics"
puts "times in ps; insertion delay is the mean arrival, skew the spread from first to last pin"
puts ""
puts [format "%-9s %-8s %-9s %6s %9s %9s %9s %7s" clock scene sinks pins first mean last skew]
set clocks [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]]
foreach clock $clocks {
    foreach scene $scenes {
        foreach kind {register macro gate} {
            set key [list $clock $scene $kind]
            if {![dict exists $arrivals $key]} {
                continue
            }
            set times [lsort -real [dict get $arrivals $key]]
            set first [lindex $times 0]
            set last  [lindex $times end]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts [format "%-9s %-8s %-9s %6d %9.1f %9.1f %9.1f %7.1f" \
                      $clock $scene $kind [llength $times] $first $mean $last [expr {$last - $first}]]
        }
    }
}

puts ""
if {[dict size $arrivals] == 0} {
    puts "clock report: FAIL, no clock reaches any sink"
    exit 1
}
if {[llength $unclocked] > 0} {
    puts "clock report: FAIL, [llength $unclocked] sinks without a clock, such as [lindex $unclocked 0]"
    exit 1
}
puts "clock report: PASS, every register, clock gate and macro clock pin is clocked"
