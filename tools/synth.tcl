source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)
set_thread_count $threads

# LIBRARIES
foreach lib [corner_libs SS] {
    read_liberty $lib
}
set_dont_use $dont_use

# REGISTERS
# Registers keep their names, polarity and number, so that the sign-off register
# match and the equivalence check see the RTL's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
if {[llength $::env(RTL_FILES)] == 0} {
    error "no RTL files given"
}
read_rtl -top $design {*}$::env(RTL_FILES)
# The constraints source the sign-off timing helper from its own folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$design.v

# SUMMARY
set cells 0
set macros 0
set flops 0
set slvt 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[lsearch -exact $macro_masters $master] >= 0} {
        incr macros
        continue
    }
    incr cells
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set summary [open $out/summary.rpt w]
puts $summary "standard cells $cells"
puts $summary "flops $flops"
puts $summary "macros $macros"
puts $summary [format "SLVT share %.1f%% (limit %.0f%%)" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
close $summary
report_design_area >> $out/summary.rpt
