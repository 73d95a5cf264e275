source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $platform_dir/tech.lef
foreach flavor $vt_flavors {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# UNITS
# Each macro is named by its unit: data banks I0 to I3 and D0 to D3, their
# tag stores, and the stream files by their module. The tag stores stand two
# abreast in the pair gap, too narrow for a name, so each name goes beside
# its store over the bank next to it.
set macros {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[regexp {u_bank_[id]\d\W+u_data} [$inst getName]]} {
            lappend banks [$inst getBBox]
        }
    }
}
set middle [expr {[llength $banks] ? ([tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
    + [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]) / 2.0 : 0}]
set labels {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[regexp {u_bank_([id])(\d)\W+u_tag} $name -> row number]} {
        set west [expr {$x < $middle}]
        lappend labels [expr {($west ? [$box xMin] : [$box xMax]) / double($dbu)}] $y [expr {$west ? "right center" : "left center"}] \
            black 11 "tag [string toupper $row]$number"
    } elseif {[regexp {u_bank_([id])(\d)\W+u_data} $name -> row number]} {
        lappend labels [expr {$x / $dbu}] $y center black 16 [string toupper $row]$number
    } else {
        regexp {^u_([^.]+)} $name -> unit
        lappend labels [expr {$x / $dbu}] $y center white 13 [string map {_ " "} $unit]
    }
}

# REGIONS
# The regions of the placement summary, from the data banks: west and east
# of them, the strips above and below the bank rows, the channels inside
# each pair and the gap between the pairs. They are drawn as regions of
# this session only.
if {[llength $banks] == 8} {
    set band_x0 [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
    set band_x1 [tcl::mathfunc::max {*}[lmap box $banks {$box xMax}]]
    set rows [lsort -integer -unique [lmap box $banks {$box yMin}]]
    set lower_y0 [lindex $rows 0]
    set lower_y1 [tcl::mathfunc::max {*}[lmap box $banks {expr {[$box yMin] == $lower_y0 ? [$box yMax] : $lower_y0}}]]
    set upper_y1 [tcl::mathfunc::max {*}[lmap box $banks {$box yMax}]]
    set columns [lsort -integer -unique [concat {*}[lmap box $banks {list [$box xMin] [$box xMax]}]]]
    set regions [list \
        west [$core xMin] [$core yMin] $band_x0 [$core yMax] \
        east $band_x1 [$core yMin] [$core xMax] [$core yMax] \
        "south strip" $band_x0 [$core yMin] $band_x1 $lower_y0 \
        "north strip" $band_x0 $upper_y1 $band_x1 [$core yMax]]
    foreach {name index} {"channel 0" 1 "pair gap" 3 "channel 1" 5} {
        lappend regions $name [lindex $columns $index] $lower_y0 [lindex $columns [expr {$index + 1}]] $upper_y1
    }
    foreach {name x0 y0 x1 y1} $regions {
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set y [expr {$name in {west east} ? $y0 + 3 * $dbu : ($y0 + $y1) / 2.0}]
        lappend labels [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {$y / $dbu}] center yellow 13 $name
    }
} else {
    puts "picture: [llength $banks] data banks found, regions not drawn"
}

# VIEW
# Labels and display controls need the viewer, so the picture is drawn
# inside it. The supply straps would cover the signal routing, and the
# cells and fill would cover both, so all three are left out.
gui::show {
    foreach {x y anchor color size text} $labels {
        add_label -position [list $x $y] -anchor $anchor -color $color -size $size $text
    }
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
} false
