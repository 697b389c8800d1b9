# Deliberate fault for the bus plan check: one bit of the middle crossbar
# station moved to the west edge of the core.
/^ *- u_xbar_pipe\.stage_middle\\\[7\\\]\$_DFF_P_ /s/+ PLACED ( [0-9]* /+ PLACED ( 2000 /
