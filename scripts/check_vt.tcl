# ------------------------------------------------------------------
# check_vt.tcl : threshold-voltage mix of the placed cells
# ------------------------------------------------------------------

# Usage: tclsh scripts/check_vt.tcl LAYOUT.def|NETLIST.v
#
# Exit 0 when the SLVT share is within the limit, 1 above it, 2 when the
# input cannot be read or holds no standard cell.

set slvt_limit_pct 35.0

set flavour_names {R RVT L LVT SL SLVT}
set excluded_patterns {
    taps  {TAPCELL_*}
    fill  {FILLER* DECAP*}
}

if {[llength $argv] != 1} {
    puts stderr "usage: check_vt.tcl LAYOUT.def|NETLIST.v"
    exit 2
}
set input [lindex $argv 0]
if {[catch {open $input r} channel]} {
    puts "check_vt: cannot read $input"
    exit 2
}

# ------------------------------------------------------------------
# Masters of every instance
# ------------------------------------------------------------------

# A DEF gives each component as "- NAME MASTER" inside its COMPONENTS
# section. A netlist gives each instance as "MASTER NAME (".
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set masters  {}
set format   ""
set stated   -1
set inside   0
while {[gets $channel line] >= 0} {
    if {$inside} {
        if {[string match "END COMPONENTS*" $line]} {
            set inside 0
        } elseif {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    } elseif {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> stated]} {
        set format def
        set inside 1
    } elseif {$format ne "def" && [regexp {^\s*module\s} $line]} {
        set format verilog
    } elseif {$format eq "verilog" &&
              [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} {
        if {$master ni $keywords} {
            lappend masters $master
        }
    }
}
close $channel

if {$format eq ""} {
    puts "check_vt: $input is neither a DEF with components nor a Verilog netlist"
    exit 2
}
if {$inside} {
    puts "check_vt: $input ends inside its COMPONENTS section"
    exit 2
}
if {$format eq "def" && [llength $masters] != $stated} {
    puts "check_vt: $input states $stated components and holds [llength $masters]"
    exit 2
}

# ------------------------------------------------------------------
# Count by flavour
# ------------------------------------------------------------------

set counts   [dict create]
set excluded [dict create taps 0 fill 0 macros 0]
foreach master $masters {
    set group ""
    dict for {kind patterns} $excluded_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $master]} {
                set group $kind
            }
        }
    }
    if {$group eq "" && ![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
        set group macros
    }
    if {$group ne ""} {
        dict incr excluded $group
        continue
    }
    dict incr counts $flavour
}

set total 0
dict for {flavour count} $counts {
    incr total $count
}
if {$total == 0} {
    puts "check_vt: $input holds no standard cell"
    exit 2
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts [format "%-8s %8s %8s" flavour cells share]
foreach flavour [lsort [dict keys $counts]] {
    set name [expr {[dict exists $flavour_names $flavour] ? [dict get $flavour_names $flavour] : $flavour}]
    set count [dict get $counts $flavour]
    puts [format "%-8s %8d %7.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts [format "%-8s %8d" total $total]
puts "excluded: [dict get $excluded taps] taps, [dict get $excluded fill] fill, [dict get $excluded macros] macros"

set slvt 0
if {[dict exists $counts SL]} {
    set slvt [dict get $counts SL]
}
set share [expr {100.0 * $slvt / $total}]
set verdict [expr {$share <= $slvt_limit_pct ? "ok" : "MISS"}]
puts [format "slvt_share_pct %.2f (limit %.0f) %s" $share $slvt_limit_pct $verdict]
exit [expr {$verdict eq "ok" ? 0 : 1}]
