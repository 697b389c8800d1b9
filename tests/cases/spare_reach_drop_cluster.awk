# Deliberate fault for the spare reach check: the cells of cluster spare_26,
# in the dispatch east of the read queue, dropped, and the component count
# lowered to match.
/^COMPONENTS / { inside = 1; next }

inside && /^END COMPONENTS/ {
    print "COMPONENTS " kept " ;"
    for (i = 1; i <= lines; i++) print held[i]
    inside = 0
}

inside && $1 == "-" && index($2, "spare_26_") == 1 { next }
inside { held[++lines] = $0; kept += ($1 == "-"); next }
{ print }
