# Deliberate fault for the scan shift check: one scan flop loses its scan
# input, which cuts the chain that holds it.
/\\u_xbar_pipe\.stage_middle\[100\]\$_DFF_P_ /,/;$/ s/\.SI([^)]*)/.SI(1'b0)/
