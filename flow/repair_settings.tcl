# ===========================================================================
# repair_settings.tcl : cell choices and wire estimates for repair
# ===========================================================================
# Sourced ahead of every step that sizes or buffers, from the floorplan on.

# The floorplan step repairs timing without the flow's barred cells, which
# let it turn the LVT flops into RVT ones. The list is set here for it too.
set_dont_use $::env(DONT_USE_CELLS)

# Repair buffers are LVT or RVT. SLVT comes only from the Vt swaps of timing
# repair, where a path needs it.
set_dont_use [get_lib_cells {BUF*_ASAP7_75t_SL HB*_ASAP7_75t_SL INV*_ASAP7_75t_SL}]

# The platform estimates clock wires at 51 ohm/um. The tree will be routed on
# M5, which has 19, so the virtual tree of timing-driven placement uses M5.
set_wire_rc -clock -layer M5
