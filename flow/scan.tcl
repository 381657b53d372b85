# ------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Swap, after the floorplan
# ------------------------------------------------------------------

# Each plain flop becomes the scan flop of the same drive and threshold
# flavour. swapMaster refuses masters with more pins, so the instance is
# made again under its own name and its D, CLK and QN nets are joined back.
# A flop with no scan twin stops the flow, so no register is left out.
proc scan_swap_flops {flop_map} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> flop suffix]} {
            continue
        }
        if {![dict exists $flop_map $flop]} {
            error "flop [$inst getName] ($master) has no scan twin"
        }
        set scan_master [$db findMaster [dict get $flop_map $flop]_$suffix]
        if {$scan_master eq "NULL"} {
            error "no scan master for $master"
        }
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped"
    return $swapped
}

# ------------------------------------------------------------------
# Clock domain of a register, traced through buffers and gates
# ------------------------------------------------------------------

proc scan_clock_root {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "clock pin of [$inst getName] is open"
        }
        set bterms [$net getBTerms]
        if {[llength $bterms] == 1} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set driver_inst [$driver getInst]
        set iterm [$driver_inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set inputs {}
            foreach term [$driver_inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] != 1} {
                error "clock of [$inst getName] passes [$driver_inst getName], which is no buffer"
            }
            set iterm [lindex $inputs 0]
        }
    }
    error "clock of [$inst getName] is deeper than 64 stages"
}

# ------------------------------------------------------------------
# Stitch, after the first global placement
# ------------------------------------------------------------------

# Core registers are cut into chains by x, and each chain runs south along
# the west half of its strip and back north along the east half, so both
# ends lie near the scan pins on the north edge. A synchronizer's first
# stage is always followed by its own second stage.
proc scan_stitch_chains {chain_count fabric_chain core_clock fabric_clock sync_first_pattern chain_file} {
    set block [ord::get_db_block]
    set core_units   {}
    set fabric_units {}
    set firsts       [dict create]
    set scan_en_net  [[$block findBTerm scan_en] getNet]

    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL"} {
            continue
        }
        set root [scan_clock_root $inst]
        lassign [$inst getLocation] x y
        set name [$inst getName]
        if {[regexp $sync_first_pattern $name]} {
            dict set firsts $name [list $root $x $y]
            continue
        }
        set unit [list $x $y $inst]
        if {$root eq $core_clock} {
            lappend core_units $unit
        } elseif {$root eq $fabric_clock} {
            lappend fabric_units $unit
        } else {
            error "register $name is clocked from $root"
        }
    }

    # Pair each first stage with the register that its output feeds
    foreach name [dict keys $firsts] {
        lassign [dict get $firsts $name] root x y
        set first  [$block findInst $name]
        set second [scan_next_register $first]
        set list_name [expr {$root eq $core_clock ? "core_units" : "fabric_units"}]
        set units [set $list_name]
        set index [lsearch -exact -index end $units $second]
        if {$index < 0} {
            error "second stage of $name is not in the $root domain"
        }
        lset units $index [list $x $y $first $second]
        set $list_name $units
    }

    # Core strips of equal register count, west to east
    set core_units [lsort -real -index 0 $core_units]
    set core_chains [expr {$chain_count - 1}]
    set chains [dict create]
    set total [llength $core_units]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set start [expr {$chain * $total / $core_chains}]
        set end   [expr {($chain + 1) * $total / $core_chains - 1}]
        dict set chains $chain [lrange $core_units $start $end]
    }
    dict set chains $fabric_chain [lsort -real -index 0 $fabric_units]

    set file [open $chain_file w]
    puts $file "# chain scan_in scan_out clock registers, then one register a line in shift order"
    dict for {chain units} $chains {
        set half  [expr {[llength $units] / 2}]
        set west  [lsort -real -decreasing -index 1 [lrange $units 0 [expr {$half - 1}]]]
        set east  [lsort -real -index 1 [lrange $units $half end]]
        set order {}
        foreach unit [concat $west $east] {
            lappend order {*}[lrange $unit 2 end]
        }

        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            [$inst findITerm SE] connect $scan_en_net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$block makeNewNetName]]
                $output connect $net
            }
        }

        # The scan output leaves its tie-off for the last register
        set out_bterm [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$out_bterm getNet]
        $out_bterm disconnect
        $out_bterm connect $net
        if {$tie_net ne "NULL"} {
            scan_remove_dead_net $tie_net
        }

        set clock [expr {$chain == $fabric_chain ? $fabric_clock : $core_clock}]
        puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $clock [llength $order]"
        foreach inst $order {
            puts $file [string map {\\ {}} [$inst getName]]
        }
        puts "scan: chain $chain on $clock with [llength $order] registers"
    }
    close $file
}

# The one register that a synchronizer stage feeds, through at most three
# levels of gates (the reset gating and inverters of the kit's QN flops)
proc scan_next_register {inst} {
    set registers {}
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 4 && $nets ne {}} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set load [$iterm getInst]
                if {[$load findITerm SI] ne "NULL"} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend registers $load
                    }
                    continue
                }
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_nets [$output getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $registers] registers"
    }
    return [lindex $registers 0]
}

# A net left without loads loses its drivers, and so on up the cone
proc scan_remove_dead_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            scan_remove_dead_net $input
        }
    }
}
