# ------------------------------------------------------------------
# kit_models.tcl : kit cell models for netlist simulation
# ------------------------------------------------------------------

# Usage: tclsh scripts/kit_models.tcl OUTPUT CLOCK_TO_Q_NS MODEL_FILE...

if {[llength $argv] < 3} {
    puts stderr "usage: kit_models.tcl OUTPUT CLOCK_TO_Q_NS MODEL_FILE..."
    exit 2
}
set model_files [lassign $argv output_file clock_to_q]

# The kit ships models for the regular threshold flavour only. The other
# flavours have the same logic function, so each module is written again
# under the L and SL names.
set flavours {R L SL}

# Register outputs get a small delay. Clock buffers and clock gates keep
# zero delay, so every register sees its clock edge in the same time step
# and no register can capture the value that its neighbour has just taken.
set register_output {(\n\s*buf\s*)\((QN?,\s*int_fwire_IQN?)\);}

set text ""
foreach model_file $model_files {
    if {[catch {open $model_file r} channel]} {
        puts stderr "kit_models: cannot read $model_file"
        exit 1
    }
    set source [read $channel]
    close $channel
    set count [regsub -all $register_output $source "\\1#($clock_to_q) (\\2);" source]
    foreach flavour $flavours {
        append text [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $source] "\n"
    }
    puts "kit_models: [file tail $model_file], $count register outputs delayed"
}

if {![regexp {_ASAP7_75t_SL\M} $text]} {
    puts stderr "kit_models: no kit cell found in the model files"
    exit 1
}
set channel [open $output_file w]
puts -nonewline $channel $text
close $channel
