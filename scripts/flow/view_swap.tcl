# What-if timing views: the final layout's Liberty views with chosen instances
# given another master of the same footprint and pins (a Vt flavor, say), on
# the same wires and SPEF. Nothing is written back to the layout. One corner a
# session, as the hand-off views are written (scripts/flow/timing_view.tcl).
#   VIEW_CORNER  SS, TT or FF
#   VIEW_SDC     the view SDC, without set_driving_cell
#   SWAP_INSTS   instance names, separated by spaces
#   SWAP_TO      the master that each of them takes
#   SWAP_OUT     folder for fetlar_pfu_CORNER.lib
source [file join [file dirname [info script]] .. .. flow common.tcl]

set corner $::env(VIEW_CORNER)
set final $build_dir/final
set_thread_count $threads
read_libraries $corner
read_db $final/$design.odb
source $platform_dir/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {![file exists $final/$design.spef]} {
    error "no SPEF in $final: a what-if view needs the extracted layout"
}
read_spef $final/$design.spef

set names [split [string trim $::env(SWAP_INSTS)]]
if {![llength $names]} {
    error "SWAP_INSTS names no instance"
}
foreach name $names {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
        error "SWAP_INSTS: no single instance $name"
    }
    puts "swap $name [get_property $inst ref_name] -> $::env(SWAP_TO)"
    if {![replace_cell $inst $::env(SWAP_TO)]} {
        error "$name cannot take $::env(SWAP_TO)"
    }
}

file mkdir $::env(SWAP_OUT)
write_timing_model -library_name ${design}_$corner $::env(SWAP_OUT)/${design}_$corner.lib
