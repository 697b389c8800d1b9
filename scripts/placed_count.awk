# ===========================================================================
# placed_count.awk : standard cells, taps and macros of a placed DEF
# ===========================================================================

/^COMPONENTS/     { inside = 1; next }
/^END COMPONENTS/ { inside = 0 }
inside && /^ *- / {
    if ($3 ~ /TAPCELL/)       taps++
    else if ($3 ~ /fakeram/)  macros++
    else                      cells++
}
END {
    if (cells == 0) {
        print "no placed cells found" > "/dev/stderr"
        exit 1
    }
    printf "PACK_TILES %s: %d placed cells without taps, %d taps, %d macros\n", tiles, cells, taps, macros
}
