# DROP-IN BUDGETS
# Read by the layout stages after the functional SDC, and by nothing else: sign-off and the views
# use the functional SDC alone.
#
# Release 1.1 drops in for release 1.0, so each port's arc in the Liberty views may lose at most
# 5 ps against the worst port of its bus in 1.0's views (specification, section Release 1.1). The
# table beside this file gives each port a threshold in the flow's own timing conditions (both
# corners, the SDC's drivers, loads, derates and uncertainty), timed against a virtual clock of the
# port clock's period with no latency, which is where the views put the clock edge. Its generator
# and the layouts that it was made from are named in its header.
#
# The thresholds are no port budgets of the top level: those are the functional SDC's, and stay.

set dropin_table [file join [file dirname [info script]] fetlar_pfu_dropin.txt]
if {![file readable $dropin_table]} {
    error "drop-in budgets: $dropin_table cannot be read"
}

foreach clock {clk pclk} {
    create_clock -name dropin_$clock -period [get_property [get_clocks $clock] period]
}
# Each virtual clock stands for its own clock's edge only.
set_false_path -from [get_clocks dropin_clk] -to [get_clocks pclk]
set_false_path -from [get_clocks dropin_pclk] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -to [get_clocks dropin_pclk]
set_false_path -from [get_clocks pclk] -to [get_clocks dropin_clk]

set dropin_file [open $dropin_table]
set dropin_count 0
set dropin_end ""
while {[gets $dropin_file dropin_line] >= 0} {
    if {$dropin_line eq "" || [string index $dropin_line 0] eq "#"} {
        continue
    }
    if {[regexp {^end (\d+)$} $dropin_line -> dropin_end]} {
        break
    }
    if {[llength $dropin_line] != 4} {
        error "drop-in budgets: line not understood: $dropin_line"
    }
    lassign $dropin_line dropin_port dropin_clock dropin_kind dropin_ps
    set dropin_period [get_property [get_clocks $dropin_clock] period]
    set dropin_object [get_ports $dropin_port]
    switch -- $dropin_kind {
        setup { set_input_delay -max [expr {$dropin_period - $dropin_ps}] -clock dropin_$dropin_clock -add_delay $dropin_object }
        hold  { set_input_delay -min $dropin_ps -clock dropin_$dropin_clock -add_delay $dropin_object }
        late  { set_output_delay -max [expr {$dropin_period - $dropin_ps}] -clock dropin_$dropin_clock -add_delay $dropin_object }
        early { set_output_delay -min [expr {-$dropin_ps}] -clock dropin_$dropin_clock -add_delay $dropin_object }
        default { error "drop-in budgets: kind $dropin_kind not known: $dropin_line" }
    }
    incr dropin_count
}
close $dropin_file
if {$dropin_end eq "" || $dropin_end != $dropin_count} {
    error "drop-in budgets: $dropin_count budgets read, the table's end line says '$dropin_end'"
}
puts "drop-in budgets: $dropin_count from [file tail $dropin_table]"
