# Routes the clock tree's database globally, as the route stage's first
# global route does, and writes the guides and a group for each net, so that
# route_demand.py can weigh demand against capacity by region and layer.
source [file join [file dirname [info script]] .. .. flow stages.tcl]

set_thread_count $threads
read_corners
read_db $::env(DEMAND_ODB)
set_layout_rc
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints
set out $::env(DEMAND_DIR)
file mkdir $out

# A routed database needs only the net groups (DEMAND_NETS_ONLY=1).
if {![info exists ::env(DEMAND_NETS_ONLY)]} {
    global_route -allow_congestion -verbose -guide_file $out/guides.txt -congestion_report_file $out/congestion.rpt
}

# NET GROUPS
# One line a net: name, signal type, driver instance, driver master and pin,
# then every load as instance/pin, and the ports.
set groups [open $out/nets.tsv w]
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver "-"
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } else {
            lappend loads $pin
        }
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    puts $groups [join [list [$net getName] [$net getSigType] $driver [join $loads " "] [join $ports " "]] "\t"]
}
close $groups
