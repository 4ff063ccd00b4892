read_db $::env(BUILD_DIR)/$::env(FINAL_SOURCE)

# fill
# Decaps go in after routing. They touch only M1, which carries no signal
# wire, and the sign-off router check reads the filled database.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

write_db $::env(BUILD_DIR)/6_final.odb
write_def $::env(BUILD_DIR)/6_final.def

# netlist
# Taps, fillers and decaps have no Liberty cell and no signal pin, so they
# stay out of the netlist that simulation and equivalence read.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(BUILD_DIR)/6_final.v

# parasitics
# The platform has one set of extraction rules, so every corner's SPEF is
# the same extraction under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# write_spef reports a failed extraction only as a note.
foreach corner {slow fast typical} {
    set spef $::env(BUILD_DIR)/6_final_$corner.spef
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        utl::error FLW 160 "no parasitics written to $spef"
    }
}
