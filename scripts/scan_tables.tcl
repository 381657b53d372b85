# ------------------------------------------------------------------
# scan_tables.tcl : chain tables for the scan shift testbench
# ------------------------------------------------------------------

# Usage: tclsh scripts/scan_tables.tcl CHAIN_FILE NETLIST OUTPUT
#
# CHAIN_FILE is the stitching report of the layout flow: a line
# "chain N scan_in[N] scan_out[N] CLOCK COUNT" for each chain, followed by
# its COUNT registers in shift order, the first one fed by scan_in[N].

if {[llength $argv] != 3} {
    puts stderr "usage: scan_tables.tcl CHAIN_FILE NETLIST OUTPUT"
    exit 2
}
lassign $argv chain_file netlist_file output_file

proc fail {message} {
    puts stderr "scan_tables: $message"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        fail "cannot read $path"
    }
    set text [read $channel]
    close $channel
    return $text
}

# ------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------

set chains     [dict create]
set registers  [dict create]
set chain_seen [dict create]
set chain      ""
foreach line [split [read_text $chain_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> chain scan_in scan_out clock count]} {
        if {[dict exists $chains $chain]} {
            fail "chain $chain is listed twice"
        }
        if {![regexp {^scan_in\[(\d+)\]$} $scan_in -> in_bit] || ![regexp {^scan_out\[(\d+)\]$} $scan_out -> out_bit]} {
            fail "chain $chain: ports $scan_in and $scan_out are not scan_in\[N\] and scan_out\[N\]"
        }
        dict set chains $chain [dict create in_bit $in_bit out_bit $out_bit clock $clock count $count]
        dict set registers $chain {}
        continue
    }
    if {$chain eq ""} {
        fail "register $line comes before the first chain line"
    }
    if {[dict exists $chain_seen $line]} {
        fail "register $line is listed in chain [dict get $chain_seen $line] and in chain $chain"
    }
    dict set chain_seen $line $chain
    dict lappend registers $chain $line
}

if {[dict size $chains] == 0} {
    fail "$chain_file lists no chain"
}
set chain_count [dict size $chains]
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $chains $index]} {
        fail "chains are not numbered 0 to [expr {$chain_count - 1}]: chain $index is missing"
    }
    set listed [llength [dict get $registers $index]]
    set stated [dict get $chains $index count]
    if {$listed != $stated || $listed == 0} {
        fail "chain $index states $stated registers and lists $listed"
    }
}

# ------------------------------------------------------------------
# Netlist instances
# ------------------------------------------------------------------

# Every instance gets its master and the pins that it connects. Names are
# kept as the chain file gives them, without the escape character.
set masters [dict create]
set pins    [dict create]
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set current ""
foreach line [split [read_text $netlist_file] "\n"] {
    if {$current eq ""} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$} $line -> master name rest]} {
            continue
        }
        if {$master in $keywords} {
            continue
        }
        if {[string index $name 0] eq "\\"} {
            set name [string range $name 1 end]
        }
        dict set masters $name $master
        set current $name
        set connected {}
        set line $rest
    }
    foreach {- pin} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*)\s*\(} $line] {
        lappend connected $pin
    }
    if {[regexp {\)\s*;\s*$} $line]} {
        dict set pins $current $connected
        set current ""
    }
}
if {[dict size $masters] == 0} {
    fail "$netlist_file holds no instance"
}

# ------------------------------------------------------------------
# Registers in shift order
# ------------------------------------------------------------------

# A register that drives the chain from QN stores and passes on the
# complement of its scan input.
set names   {}
set inverts {}
set lengths {}
set offsets {}
set clocks  {}
set offset 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain_registers [dict get $registers $index]
    foreach register $chain_registers {
        if {![dict exists $masters $register]} {
            fail "chain $index: register $register is not in the netlist"
        }
        set connected [dict get $pins $register]
        foreach pin {SI SE} {
            if {$pin ni $connected} {
                fail "chain $index: $register ([dict get $masters $register]) has no $pin connection"
            }
        }
        if {"QN" in $connected} {
            lappend inverts 1
        } elseif {"Q" in $connected} {
            lappend inverts 0
        } else {
            fail "chain $index: $register ([dict get $masters $register]) drives neither Q nor QN"
        }
        lappend names $register
    }
    lappend lengths [llength $chain_registers]
    lappend offsets $offset
    lappend clocks [dict get $chains $index clock]
    incr offset [llength $chain_registers]
    if {[dict get $chains $index in_bit] != $index || [dict get $chains $index out_bit] != $index} {
        fail "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]"
    }
}
set total $offset

# Every scan register of the netlist must lie on a chain, but the spare
# flops, which stay off the chains until an ECO takes one.
source flow/settings.tcl
set unchained {}
set spares 0
dict for {name connected} $pins {
    if {"SI" in $connected && ![dict exists $chain_seen $name]} {
        if {[string match $spare_prefix* $name]} {
            incr spares
        } else {
            lappend unchained $name
        }
    }
}
puts "scan_tables: $spares spare flops are on no chain"

if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan registers are on no chain, among them [lindex $unchained 0]"
}

# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

# Bit k of the inversion vector belongs to register k of the flat order.
set hex ""
for {set top [expr {(($total + 3) / 4) * 4 - 1}]} {$top >= 0} {incr top -4} {
    set digit 0
    for {set bit $top} {$bit > $top - 4} {incr bit -1} {
        set digit [expr {$digit * 2 + ($bit < $total ? [lindex $inverts $bit] : 0)}]
    }
    append hex [format %x $digit]
}

set channel [open $output_file w]
puts $channel "// scan_tables.svh : chain tables from [file tail $chain_file]"
puts $channel ""
puts $channel "localparam int CHAINS  = $chain_count;"
puts $channel "localparam int TOTAL   = $total;"
puts $channel "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $channel "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam int OFFSET \[CHAINS\] = '{[join $offsets {, }]};"
puts $channel "localparam logic \[TOTAL-1:0\] INVERTS = ${total}'h$hex;"
puts $channel ""
puts $channel "string names \[TOTAL\] = '{"
set last [expr {$total - 1}]
for {set k 0} {$k < $total} {incr k} {
    puts $channel "  \"[lindex $names $k]\"[expr {$k < $last ? "," : ""}]"
}
puts $channel "};"
puts $channel ""
puts $channel "string clocks \[CHAINS\] = '{\"[join $clocks {", "}]\"};"
puts $channel ""
puts $channel "wire \[TOTAL-1:0\] observed;"
for {set k 0} {$k < $total} {incr k} {
    set pin [expr {[lindex $inverts $k] ? "QN" : "Q"}]
    puts $channel "assign observed\[$k\] = dut.\\[lindex $names $k] .$pin;"
}
close $channel

puts "scan_tables: $chain_count chains, $total registers, longest [tcl::mathfunc::max {*}$lengths]"
