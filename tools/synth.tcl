source $::env(FLOW_SETTINGS)
set out $::env(STAGE_DIR)
set_thread_count $threads

# LIBRARIES
foreach lib [corner_libs SS] {
    read_liberty $lib
}

# A barred cell is an error as a clock gate, so here the list bars every ICG
# but the chosen one. The layout keeps them all barred.
set barred [lsearch -all -inline -not -exact $dont_use ICG*]
foreach cell [get_lib_cells */ICG*] {
    if {[get_name $cell] ne $clock_gate} {
        lappend barred [get_name $cell]
    }
}
set_dont_use [lsort -unique $barred]

# REGISTERS
# Registers keep their names, polarity and number, so that the sign-off register
# match and the equivalence check see the RTL's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATING
# Enables of registers become library clock gates. The gates' SE pins are
# tied low here and go to scan_en in the scan stage.
set gating_options [list -cells $clock_gate -min_bits $clock_gate_min_bits]
if {$clock_gate_max_bits > 0} {
    lappend gating_options -max_bits $clock_gate_max_bits
}
set_clock_gating {*}$gating_options

# DESIGN
if {[llength $::env(RTL_FILES)] == 0} {
    error "no RTL files given"
}
read_rtl -top $design {*}$::env(RTL_FILES)
# The constraints source the sign-off timing helper from its own folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$design.v

# SUMMARY
set cells 0
set macros 0
set flops 0
set gates 0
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
    if {[string match ICG* $master]} {
        incr gates
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set summary [open $out/summary.rpt w]
puts $summary "standard cells $cells"
puts $summary "flops $flops"
puts $summary "clock gates $gates"
puts $summary "macros $macros"
puts $summary [format "SLVT share %.1f%% (limit %.0f%%)" [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_share_limit}]]
close $summary
report_design_area >> $out/summary.rpt
