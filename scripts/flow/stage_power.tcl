source [file join [file dirname [info script]] .. .. flow settings.tcl]

# LIBRARIES AND LAYOUT
foreach lib [corner_libs TT] {
    read_liberty $lib
}
read_lef $platform_dir/tech.lef
foreach flavor $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(POWER_DEF)

# CONSTRAINTS AND WIRES
# Functional mode with propagated clocks, and wires estimated from the
# placement as the clock tree stage estimates them, since an unrouted stage
# has no extraction.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 0
read_sdc $root_dir/constraints/${design}_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ACTIVITY
# The activity file holds the toggle rate and duty of the pins of the same
# layout on the workload. The macros' pins and the loads of their read data
# take none from it, so the pins are counted by the origin of their activity.
# The file fills an array in the namespace ::so.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "internal" && ![$pin is_pwr_gnd]} {
        dict incr origins [lindex [get_property $pin activity] 2]
    }
}

# POWER
report_power > $::env(POWER_TABLE).rpt
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "pins by the origin of their activity: $origins"
