# ===========================================================================
# cell_counts.awk : totals from the flat cell usage report
# ===========================================================================

$3 ~ /_ASAP7_75t_/ {
    cells += $1
    area += $2
    if ($3 ~ /^(DFF|SDF)/) flops += $1
    if ($3 ~ /^(BUF|HB)/) buffers += $1
    if ($3 ~ /_SL$/) slvt += $1
    if ($3 ~ /_L$/) lvt += $1
}

$3 ~ /^fake/ {
    macros += $1
}

END {
    printf "PACK_TILES %s: %d cells (%.1f um2), %d flops, %d buffers, LVT %.1f%%, SLVT %.1f%%, %d macros\n",
        tiles, cells, area, flops, buffers, 100 * lvt / cells, 100 * slvt / cells, macros
}
