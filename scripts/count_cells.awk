# ------------------------------------------------------------------
# count_cells.awk : placed cells of a DEF, spares apart
# ------------------------------------------------------------------

# Taps, fill, decap and the macros are not counted, as the sizing rule
# counts the placed design. Prints the cells without spares, then spares.

/^COMPONENTS/ {
    inside = 1
    next
}

/^END COMPONENTS/ {
    inside = 0
}

inside && /^ *- / {
    name = $2
    master = $3
    if (master ~ /^(TAPCELL|FILLER|DECAP|fakeregfile)/) {
        next
    }
    if (name ~ /^spare_/) {
        spares++
    } else {
        cells++
    }
}

END {
    print cells + 0, spares + 0
}
