# Deliberate fault for the Liberty check: the rising setup arc of l2_req[0]
# made 20 ps longer over its whole table.
/pin\("l2_req\[0\]"\)/ { inside = 1 }
inside && /timing_type *: *setup_rising/ { setup = 1 }
inside && setup && !done && /rise_constraint/ { table = 1; print; next }
table && /}/ { table = 0; done = 1 }
table && match($0, /"[^"]*"/) {
    count = split(substr($0, RSTART + 1, RLENGTH - 2), values, ",")
    shifted = ""
    for (i = 1; i <= count; i++) {
        shifted = shifted (i > 1 ? "," : "") sprintf("%.2f", values[i] + 20)
    }
    $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
}
{ print }
