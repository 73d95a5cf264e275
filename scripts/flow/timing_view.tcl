source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(VIEW_CORNER)
set out $build_dir/final
set_thread_count $threads
read_libraries $corner
read_db $out/$design.odb
source $platform_dir/setRC.tcl

# CONSTRAINTS
# The SDC copy has no set_driving_cell, whose delay would go into every arc
# of the model and hide hold at the top.
set ::clock_tree_built [expr {$::env(VIEW_CLOCKS) eq "propagated"}]
read_sdc $::env(VIEW_SDC)

# PARASITICS
# A layout without signal wires has no SPEF, and placement estimates stand in.
if {[file exists $out/$design.spef]} {
    read_spef $out/$design.spef
    puts "parasitics: $design.spef"
} else {
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
}

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
