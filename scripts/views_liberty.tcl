# ===========================================================================
# views_liberty.tcl : Liberty timing model of the block at one corner
# ===========================================================================
# One corner a session: with several loaded, a model can take another
# corner's clock-to-output.

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {VIEWS_ODB VIEWS_LIB_FILES VIEWS_CORNER VIEWS_SDC VIEWS_SPEF VIEWS_LIBERTY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $::env(VIEWS_ODB) $::env(VIEWS_LIB_FILES) $::env(VIEWS_SDC) $::env(VIEWS_SPEF)] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
set corner $::env(VIEWS_CORNER)

# ---------------------------------------------------------------------------
# Design, parasitics and constraints
# ---------------------------------------------------------------------------
foreach lib $::env(VIEWS_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# The parasitics are those of sign-off's extraction, written by the
# session that measured the reference arrival.
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
set ::cmc_corner $corner
if {[catch {read_sdc $::env(VIEWS_SDC)} message]} {
    fail "cannot read $::env(VIEWS_SDC): $message"
}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        fail "clock [get_name $clock] is not propagated"
    }
}

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------
set library cmc_[string tolower $corner]
set written $::env(VIEWS_LIBERTY).written
write_timing_model -library_name $library -cell_name cmc $written

set source [open $written r]
set model [read $source]
close $source
file delete $written

# The writer's own comment lines are dropped, and the header below says
# what they said.
set lines {}
foreach line [split $model "\n"] {
    if {[regexp {^\s*/\*.*\*/\s*$} $line]} continue
    lappend lines $line
}
set model [join $lines "\n"]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $model -> voltage] ||
    ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $model -> temperature]} {
    fail "the model names no voltage or temperature"
}

set out [open $::env(VIEWS_LIBERTY) w]
puts $out "/*"
puts $out " * $library : timing model of cmc at $corner ([format %g $voltage] V, [format %g $temperature] C), functional mode"
puts $out " *"
puts $out " * Written by write_timing_model from the final layout, with extracted"
puts $out " * parasitics, propagated clocks and the functional constraints of the views"
puts $out " * without their driving cells, so that no driver at the clock port is"
puts $out " * counted into the arcs. The setup and hold arcs hold the on-chip"
puts $out " * variation derates of those constraints (5% on cells and nets, 10% on the"
puts $out " * SRAMs), and the clock-to-output arcs are nominal. Each output has two"
puts $out " * clock-to-output groups: the late arrival, and the early one in the group"
puts $out " * with an sdf_cond. No arc holds clock uncertainty."
puts $out " *"
puts $out " * The SRAMs' timing rests on their typical-only views at every corner, so"
puts $out " * the figures of this model are estimates."
puts $out " */"
puts -nonewline $out $model
close $out

puts [format "liberty %s: %d setup arcs, %d hold arcs, %d clock-to-output groups" $library \
          [regexp -all {timing_type\s*:\s*setup_rising} $model] [regexp -all {timing_type\s*:\s*hold_rising} $model] \
          [regexp -all {timing_type\s*:\s*rising_edge} $model]]
