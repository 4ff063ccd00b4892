# Repair of slews, setup and hold after the tree and on the routed top
# (sourced by top_cts.tcl and top_eco.tcl).

# electrical repair
# The builder clones clock gates whose registers are spread out, and leaves
# the enable nets of the clones unbuffered across the die (one ENA pin saw
# 1.2 ns of slew), so those nets are repaired ahead of timing. The resizer
# leaves a net under case analysis alone, so scan_en is let free for this
# repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# timing repair
# The SDC holds scan_en low. Here it is let free for hold repair, so that the
# shift paths from QN to SI are mended too, with its setup paths cut, since
# sign-off times them only in the shift mode at 5 ns.
repair_timing -setup -max_iterations $::env(SETUP_REPAIR_ITERATIONS)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use $::env(HOLD_BUFFERS)
# hold repair stops with an error at its buffer cap, and the stage goes on
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    utl::warn FLW 238 "hold repair stopped: $message"
}
set_dont_use $::env(HOLD_BUFFERS)

# slews of the hold buffers' nets
# Hold repair on top-l's ECO put a delay cell (HB4xp67) in front of three
# sample input registers far apart: 390 ps of slew on its net against the
# 320 ps limit, 236 ps of delay, and the sample input paths missed setup at
# SS by 100.6 ps once routed (runs/top-eco.rst). The hold buffers are held
# as they are, and their nets get buffers where the slew breaks the limit.
# On top-m's ECO this pass found 28 slew misses and mended none (why was not
# read); the ECO's second round, on global route parasitics and with the hold
# buffers free, mended them (top_eco.tcl).
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells]} {
    set_dont_touch $hold_cells
}
repair_design
if {[llength $hold_cells]} {
    unset_dont_touch $hold_cells
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
