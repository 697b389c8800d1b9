# Deliberate fault for the LEF check: the shape of pin dram_cmd[0] moved one
# M4 track (0.096 um) north.
$1 == "PIN" && $2 == "dram_cmd[0]" { inside = 1 }
$1 == "END" && $2 == "dram_cmd[0]" { inside = 0 }
inside && $1 == "RECT" { $3 = sprintf("%.3f", $3 + 0.096); $5 = sprintf("%.3f", $5 + 0.096); $0 = "        " $0 }
{ print }
