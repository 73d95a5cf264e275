source [file join [file dirname [info script]] stages.tcl]

# REPORTS OF THE DROP-IN ECO
# The drop-in stage times the ports as the views do; its database is timed
# here as every other stage's is, in a session of its own: both corners of
# the flow, the functional SDC, and the routed wires extracted again.
set_thread_count $threads
read_corners
read_db $build_dir/dropin/$design.odb
set_layout_rc
set out [stage_dir dropin]
set parasitics [read_routed_parasitics $out/$design.spef]
read_constraints
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_clock_arrivals $out/clock_tree.rpt
set lines [split [string trim [read [open $out/dropin_lines.txt]]] "\n"]
write_summary $out/summary.rpt [concat $lines [list $parasitics "router DRC [drc_count $out/drc.rpt]" \
    "unrouted nets [unrouted_nets]"]]
