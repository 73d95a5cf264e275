source [file join [file dirname [info script]] common.tcl]

read_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# OUTLINE
# The core is sized from the synthesized netlist until the outline is frozen.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 0.270
set site_width 0.054
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_height [expr {sqrt(($cell_area + $macro_area) / $core_utilization / $core_aspect)}]
    set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
    set core_width [expr {ceil($core_aspect * $core_height / $site_width) * $site_width}]
}
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

set outline [open [stage_dir floorplan]/outline.rpt w]
puts $outline [format "standard cells   %10.1f um2" $cell_area]
puts $outline [format "macros           %10.1f um2" $macro_area]
puts $outline [format "core             %6.2f x %6.2f um" $core_width $core_height]
puts $outline [format "utilization      %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# MACRO BAND
# Index banks form the upper row and descriptor banks the lower row, two pairs
# of four, with the pins of each pair facing its channel. The index row is
# turned so that its read data leave north and its address pins meet those of
# the descriptor row in the middle of the band.
proc snap {value pitch {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

set bank_width 33.250
set bank_height 46.800
set tag_width 6.080
set tag_height 16.800
set pair_width [expr {2 * $bank_width + $bank_channel}]
set tag_column [expr {ceil($tag_width / $site_width) * $site_width}]
if {$tag_stores eq "pair_gap" && $macro_rows ne "band"} {
    error "tag_stores pair_gap needs macro_rows band"
} elseif {$tag_stores ni {strips pair_gap}} {
    error "tag_stores is $tag_stores, not strips or pair_gap"
}
set pair_space [expr {$pair_gap + ($tag_stores eq "pair_gap" ? 2 * $tag_column : 0)}]
set band_width [expr {2 * $pair_width + $pair_space + ($macro_rows eq "edges" ? 2 * $tag_width : 0)}]
set band_height [expr {2 * $bank_height + $bank_row_gap}]
set band_x0 [snap [expr {$core_x1 - $east_region_width - $band_width}] $site_width $core_x0]
set strip_height [expr {($core_height - $band_height) / 2}]

# Band: index row above the descriptor row in the middle of the core, read
# pins facing the strips. Edges: index row against the north edge and
# descriptor row against the south edge, read pins facing the logic between.
if {$macro_rows eq "band"} {
    set descriptor_y [snap [expr {$core_y0 + $strip_height}] $row_height $core_y0]
    set index_y [expr {$descriptor_y + $bank_height + $bank_row_gap}]
    set orientations {R180 MX MY R0}
} elseif {$macro_rows eq "edges"} {
    set descriptor_y $core_y0
    set index_y [expr {$core_y0 + floor(($core_height - $bank_height) / $row_height) * $row_height}]
    set orientations {MY R0 R180 MX}
} else {
    error "macro_rows is $macro_rows, not band or edges"
}

# With channels of their own the banks of the west pair face west and those
# of the east pair face east, so the two pairs stand back to back across the
# pair gap, and the outer banks face the west and east regions.
if {$bank_pins eq "own"} {
    if {$macro_rows ne "band"} {
        error "bank_pins own needs macro_rows band"
    }
    set pair_orientations {{MX MX R0 R0} {R180 R180 MY MY}}
} elseif {$bank_pins eq "shared"} {
    set pair_orientations [list $orientations $orientations]
} else {
    error "bank_pins is $bank_pins, not own or shared"
}

# The descriptor banks of the east pair stand under the index banks of the
# west pair and the other way round, so that the index and descriptor banks
# of one number, which a leaf's lines often share, write over different
# write data buses.
foreach bank {0 1 2 3} {
    set descriptor_bank($bank) [expr {$descriptor_pairs_swapped ? $bank ^ 2 : $bank}]
}

foreach pair {0 1} {
    set left_x [snap [expr {$band_x0 + ($macro_rows eq "edges" ? $tag_width : 0) + $pair * ($pair_width + $pair_space)}] \
        $site_width $core_x0]
    set right_x [snap [expr {$left_x + $bank_width + $bank_channel}] $site_width $core_x0]
    set left [expr {2 * $pair}]
    set right [expr {2 * $pair + 1}]
    lassign [lindex $pair_orientations $pair] index_left index_right descriptor_left descriptor_right
    foreach {bank x y orient} [list \
            i$left $left_x $index_y $index_left \
            i$right $right_x $index_y $index_right \
            d$descriptor_bank($left) $left_x $descriptor_y $descriptor_left \
            d$descriptor_bank($right) $right_x $descriptor_y $descriptor_right] {
        set inst [find_macro fakeram7_64x256 "*u_bank_$bank?u_data?u_macro"]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }

    # TAG STORES
    # In the pair gap each pair's four tag stores stand in two stacks against
    # the back of its inner bank, index tags at the top of the index row and
    # descriptor tags at the bottom of the descriptor row, pins facing the
    # other pair's stacks across the gap. The strips then stay free for the
    # wires that cross the bank columns on M2 and M4, which tag stores at the
    # core edge had narrowed to about 6 um in each strip.
    # In the strips the tag stores stand against the core edge beside the
    # channel mouth, turned like their banks so that their pins face the
    # channel. With the rows at the edges they stand against the back of
    # their banks at the end that faces the logic, pins facing away from the
    # bank, the two in the pair gap facing each other across the 4 um left
    # between them.
    if {$tag_stores eq "pair_gap"} {
        if {$pair == 0} {
            set tag_x [expr {$right_x + ceil(($bank_width + $tag_bank_space) / $site_width) * $site_width}]
            set tag_orient MY
            set stacks [list $right $left]
        } else {
            set tag_x [expr {$left_x - ceil(($tag_width + $tag_bank_space) / $site_width) * $site_width}]
            set tag_orient R0
            set stacks [list $left $right]
        }
        set tag_places {}
        set tag_step [expr {$tag_height + $tag_stack_gap}]
        foreach bank $stacks level {0 1} {
            set index_tag_y [snap [expr {$index_y + $bank_height - $tag_height - $level * $tag_step}] $row_height $core_y0]
            set descriptor_tag_y [snap [expr {$descriptor_y + $level * $tag_step}] $row_height $core_y0]
            lappend tag_places i$bank $tag_x $index_tag_y $tag_orient d$descriptor_bank($bank) $tag_x $descriptor_tag_y $tag_orient
        }
    } elseif {$macro_rows eq "band"} {
        set tag_places {}
        foreach {bank x orient} [list \
                $left $left_x $index_left \
                $right $right_x $index_right] {
            if {$orient in {R0 MX}} {
                lappend tag_places i$bank $x [expr {$core_y1 - $tag_height}] R0 d$descriptor_bank($bank) $x $core_y0 R0
            } else {
                set tag_x [expr {$x + $bank_width - $tag_width}]
                lappend tag_places i$bank $tag_x [expr {$core_y1 - $tag_height}] MY d$descriptor_bank($bank) $tag_x $core_y0 MY
            }
        }
    } else {
        set left_tag_x [expr {$left_x - ceil($tag_width / $site_width) * $site_width}]
        set right_tag_x [expr {$right_x + ceil($bank_width / $site_width) * $site_width}]
        set tag_places [list \
            i$left $left_tag_x $index_y R0 \
            i$right $right_tag_x $index_y MY \
            d$descriptor_bank($left) $left_tag_x [expr {$descriptor_y + $bank_height - $tag_height}] R0 \
            d$descriptor_bank($right) $right_tag_x [expr {$descriptor_y + $bank_height - $tag_height}] MY]
    }
    foreach {bank x y orient} $tag_places {
        set inst [find_macro fakeregfile_32x46 "*u_bank_$bank?u_tag?u_macro"]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    }

    # CHANNEL
    # The channel keeps only the write-data registers and their hold cells,
    # so the placer may fill it to a third at most. The blockage stops short
    # of the endcaps at both ends of the channel rows.
    set channel_x0 [expr {$left_x + $bank_width + $macro_halo + 0.5}]
    set channel_x1 [expr {$right_x - $macro_halo - 0.5}]
    if {$macro_rows eq "band"} {
        set channel_spans [list $descriptor_y [expr {$descriptor_y + $band_height}]]
    } else {
        set channel_spans [list $descriptor_y [expr {$descriptor_y + $bank_height}] $index_y [expr {$index_y + $bank_height}]]
    }
    # Write registers are held beside their pins at placement, so the cap
    # leaves those rows free.
    if {$macro_rows eq "band" && $write_region_fill > 0} {
        set descriptor_write [expr {$descriptor_y + $write_pin_offset}]
        set index_write [expr {$index_y + $bank_height - $write_pin_offset}]
        set channel_spans [list $descriptor_y [expr {$descriptor_write - $write_window}] \
            [expr {$descriptor_write + $write_window}] [expr {$index_write - $write_window}] \
            [expr {$index_write + $write_window}] [expr {$descriptor_y + $band_height}]]
    }
    if {$channel_density < 100} {
        foreach {y0 y1} $channel_spans {
            create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1] -max_density $channel_density
        }
    }
}

# STREAM STATE
# Both 64x64 files stand in one column in the west region with their pins
# facing east, towards the lanes and the in-flight table.
set state_width 8.360
set state_height 28.000
set state_x [snap [expr {$core_x0 + $stream_column * ($band_x0 - $core_x0)}] $site_width $core_x0]
set core_middle [expr {$core_y0 + $core_height / 2}]
set state_gap 6.48
foreach {pattern y} [list \
        *u_stream_state?u_macro [expr {$core_middle + $state_gap / 2}] \
        *u_stream_scheduler?u_usefulness?u_macro [expr {$core_middle - $state_gap / 2 - $state_height}]] {
    set inst [find_macro fakeregfile_64x64 $pattern]
    place_macro -macro_name [$inst getName] -location [list $state_x [snap $y $row_height $core_y0]] -orientation MY
}

# Every macro carries its halo, which the placer and the DEF keep.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isFixed]} {
            error "macro [$inst getName] was not placed by the floorplan"
        }
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

# TAPS
# Endcaps are taps too, so a row that a macro cuts short still has one at each end.
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows shorter than a tap pitch are dropped where they hold no tap.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_box [$inst getBBox]
        dict lappend taps [$tap_box yMin] [$tap_box xMin]
    }
}
set dropped_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set has_tap 0
    foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
            set has_tap 1
            break
        }
    }
    if {!$has_tap} {
        odb::dbRow_destroy $row
        incr dropped_rows
    }
}
puts "rows without a tap dropped: $dropped_rows"

# PINS
# North and south pins are on M5, west and east pins on M4. The node-return
# bus is spread over the height of the macro band on both sides, in bit order,
# so that each bit crosses the block at one height.
proc ports {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# A drop-in release keeps the pins of the release before it: every signal
# pin is fixed where the file puts it, and a port that the file misses, or a
# name that is no port, stops the stage.
if {$pin_places ne ""} {
    set placed 0
    set file [open $pin_places]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name layer x y width height
        if {[llength [get_ports -quiet $name]] != 1} {
            error "pin_places names $name, which is no port"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $file
    set ports [llength [get_ports *]]
    if {$placed != $ports} {
        error "pin_places places $placed pins of $ports ports"
    }
    puts "pins placed from $pin_places: $placed"
} else {
    # The node-return bus crosses on M6. Spread over the band alone it took two
    # thirds of the M6 tracks over the macros, where M6 is the only horizontal
    # layer, so it is spread over the core height unless node_return_span is band.
    if {$macro_rows eq "band" && $node_return_span eq "band"} {
        set bus_y0 $descriptor_y
        set bus_y1 [expr {$descriptor_y + $band_height}]
    } else {
        set bus_y0 [expr {$core_y0 + 2}]
        set bus_y1 [expr {$core_y1 - 2}]
    }
    set north_step [expr {($core_x1 - $band_x0) / 4.0}]
    set_io_pin_constraint -region top:[expr {$core_x0 + 2}]-[expr {$band_x0 - 2}] -pin_names [ports leaf_*]
    for {set port 0} {$port < 4} {incr port} {
        set x0 [expr {$band_x0 + $port * $north_step + 2}]
        set x1 [expr {$band_x0 + ($port + 1) * $north_step - 2}]
        set_io_pin_constraint -region top:$x0-$x1 -pin_names [ports lookup${port}_*]
    }

    # With clock_pins west the clock, reset and scan ports sit under the west
    # pair's outer descriptor bank, between the request ports and the mouth of
    # channel 0. At the middle of the south edge they fell beside the inner bank's
    # pin edge, where the fills to the west pair and the descriptor read data
    # already crowd the strip.
    if {$clock_pins eq "west"} {
        set clock_x0 [expr {$band_x0 + 2}]
        set clock_x1 [expr {$band_x0 + $bank_width - 2}]
        set request_x1 [expr {$band_x0 - 2}]
    } elseif {$clock_pins eq "middle"} {
        set clock_x0 [expr {$die_x1 / 2 - 15}]
        set clock_x1 [expr {$die_x1 / 2 + 15}]
        set request_x1 [expr {$die_x1 / 2 - 20}]
    } else {
        error "clock_pins is $clock_pins, not west or middle"
    }
    set_io_pin_constraint -region bottom:[expr {$core_x0 + 2}]-$request_x1 -pin_names [ports l1_request*]
    set_io_pin_constraint -region bottom:$clock_x0-$clock_x1 -pin_names [ports {clk rst_n scan_*}]
    set_io_pin_constraint -region bottom:[expr {$die_x1 / 2 + 20}]-[expr {$core_x1 - 2}] -pin_names [ports l1_fill*]

    # Bit i has the same height on both sides, bits in even steps from the
    # bottom of the span and the valid on top. Packed at the least pin distance
    # the bus took only 56 of the band's 98 um, and its hop would need nearly
    # every free M6 track of that height.
    foreach {side edge_x} [list in 0 out $die_x1] {
        set names {}
        for {set bit 0} {$bit < [llength [ports node_return_${side}_data*]]} {incr bit} {
            lappend names "node_return_${side}_data\[$bit\]"
        }
        lappend names node_return_${side}_valid
        set step [expr {($bus_y1 - $bus_y0) / [llength $names]}]
        set y [expr {$bus_y0 + $step / 2}]
        foreach name $names {
            place_pin -pin_name $name -layer $pin_layer_ew -location [list $edge_x $y] -force_to_die_boundary
            set y [expr {$y + $step}]
        }
    }
    set_io_pin_constraint -region right:[expr {$core_y1 - $strip_height + 2}]-[expr {$core_y1 - 2}] \
        -pin_names [ports {apb_* pclk presetn}]

    place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
