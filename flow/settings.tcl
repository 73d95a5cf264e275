# PROJECT
set design fetlar_pfu
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]  ;# results repeat only at one count
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set root_dir [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $root_dir/build/platform
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root_dir/build/$design"}]

# LIBRARIES
set vt_flavors {L SL R}                      ;# the first gives taps; the RTL names R cells in its wrappers
set macro_masters {fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64}

proc corner_libs {corner} {
    set dir $::kit_dir/lib/NLDM
    set vt_names {L LVT SL SLVT R RVT}
    set libs {}
    foreach flavor $::vt_flavors {
        set vt [dict get $vt_names $flavor]
        lappend libs $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend libs $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $::macro_masters {
        lappend libs $dir/$macro.lib
    }
    return $libs
}

# SYNTHESIS
# DFFHQx4 has Q where its scan twin would need QN, so no flop is left without an SDFH twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ICG*}
set slvt_share_limit 0.35
set clock_gate ICGx2_ASAP7_75t_R              ;# the RTL's own gate; synthesis alone may use it
set clock_gate_min_bits 4
set clock_gate_max_bits 0                    ;# 0 leaves the split to synthesis

# FLOORPLAN
set macro_rows band                          ;# band: both rows in the middle; edges: index row north, descriptor row south
set core_aspect 2.0                          ;# width over height
set core_utilization 0.60
set core_size {306.774 153.36}               ;# frozen at RTL freeze (ed3f19f): 60% of its synthesized area, 2:1
set core_margin 2.16                         ;# die edge to core, two M5 strap pitches
set site asap7sc7p5t
set tap_distance 25                          ;# tap to tap, so every cell is within 12.5 um of one
set macro_halo 2.0
set bank_pins own                            ;# own: a channel for each bank; shared: the two banks of a pair face one
set descriptor_pairs_swapped 1               ;# descriptor banks 2 and 3 under index banks 0 and 1, 0 and 1 under 2 and 3
set bank_channel 18.0                        ;# between the two banks of a pair
set bank_row_gap 4.32                        ;# between the index row and the descriptor row, inside both halos
set pair_gap 4.32                            ;# between the two bank pairs, or their tag stacks
set tag_stores pair_gap                      ;# strips: against the core edge at each pin edge; pair_gap: stacked in the gap
set tag_stack_gap 1.08                       ;# between two tag stores of one stack
set tag_bank_space 0.108                     ;# between a tag stack and its bank; 0.014 um broke M1-M3 spacing of their blockages
set node_return_span core                     ;# node-return pins over the band or the core height
set east_region_width 24.0                   ;# APB, crossings and node-return stage 2
set channel_density 33                       ;# percent, 100 for no cap
set stream_column 0.45                       ;# stream-state files, as a share of the west region
set clock_pins west                          ;# clock, reset and scan ports: middle of the south edge, or west under the west descriptor bank (D2)
set pin_layer_ns M5
set pin_layer_ew M4
set pin_places flow/pin_places.txt             ;# pins of release 1.0, or empty for pins placed by region

# POWER GRID
set strap_pitch_m5 2.7                       ;# at 5.4 the rails under a row of strong clock buffers dropped 3.13% (run route12)
set strap_pitch_m6 5.44                      ;# 85 M6 tracks
set strap_pitch_m6_band 10.88                ;# over the macro band, a multiple of the M6 pitch
set strap_width 0.544                        ;# M6 and M7, the widest in the technology LEF
set m7_pairs_per_bump 7
set bump_pitch 40.0
set bump_phase {15.547 18.84}                ;# first bump from the die origin, frozen with the outline

# SCAN
set scan_exclude {*u_*reset_sync?u_* *gen_bit?*?u_first}  ;# reset synchronizers and first synchronizer stages stay plain
set scan_chains 16
set scan_clock_chains {pclk 1}                         ;# chains of their own for a clock; the rest share clk

# PLACEMENT
set place_density 0.70
set write_pin_offset 25.7                    ;# middle of the write-data pins from the read end of the bank
set write_window 14.0                        ;# half height of the uncapped channel rows around them
set write_region_fill 0.5                    ;# cell area over the box that holds a bank's write registers, 0 for none
set apb_region_depth 30.0                    ;# width of the APB input registers' region from the east core edge, um
set apb_region_margin 4.0                    ;# above and below the APB pins' span, um
set port_buffer BUFx2_ASAP7_75t_R              ;# as the port buffers of the other outputs
set routing_layers M2-M7
set clock_routing_layers M4-M7
set routing_adjustment 0.25
set node_return_layers M5-M6                 ;# the hop, with M5 for the short vertical runs

# CLOCK TREE
set timing_corners {SS FF}                   ;# slow first
# BUFx4 is left out: behind the RTL's clock gates it drove whole subtrees at
# 60 to 70 ps of slew, and routing made those subtrees up to 40 ps later.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40                        ;# ps, under 5% of the 870 ps period
set clock_wire_layer M5                      ;# the platform's clock RC is about 2.7 times M5's resistance
set clock_net_layers M5-M7                   ;# held from the tree on, as the wire estimate above assumes
set macro_clock_pins {clk wclk rclk}
set macro_clock_offsets {fakeram7_64x256 clk -30 fakeregfile_32x46 rclk -30 fakeregfile_32x46 wclk -60}  ;# {master pin ps}: aim from the register mean, 0 where not named
set macro_clock_candidates 12                ;# tree nets nearest a macro clock pin that may be tapped
set macro_clock_trials 4                     ;# timed taps a pin
set small_clock_buffer BUFx4_ASAP7_75t_L     ;# for a clock that the tree builder leaves without a buffer
set write_clock_delay 60                      ;# ps added ahead of each bank write register clock gate
set write_clock_delay_ff 40                   ;# what that chain gives at FF, for the clock tree check
set write_clock_buffer BUFx4_ASAP7_75t_L
set write_clock_steps 6                      ;# buffers at most a gate
set hold_margin 5                            ;# ps

# ROUTING
set route_allow_congestion 1                 ;# route11's global route after the tree still overflows by 772 tracks
set route_max_congested_edges 20000          ;# the report's cap; route11 has 934 congested edges at the repair
set route_max_net_pins 200                   ;# more only on a clock or enable net that has no tree
set repair_area_per_period 10                ;# percent of area that 1% of the period is worth, in the repair on global routes
set detail_route_iterations 6                ;# CI's cap: route11 ends it at 7 violations, the router's own limit at none
set detail_route_threads 6

# ECO
# The ECO stage first changes the routed layout at the APB interface (flow/eco.tcl, PCLK CLOCKS).
set pclk_delay_buffer BUFx4_ASAP7_75t_SL     ;# SLVT: the least added at SS for what it adds at FF
set pclk_delay_buffers 3                     ;# ahead of every pclk register but those behind the APB outputs and the inputs below
set pclk_undelayed_inputs {apb_psel apb_penable}  ;# their registers stay on the tree: their setup figures were within 1.0's
set reset_sync_buffer BUFx4_ASAP7_75t_SL
set reset_sync_buffers 2                     ;# ahead of the core reset synchronizer's two registers
set scan_head_register {u_apb_interface.request_write_data*\[18*}  ;# pclk register moved to scan_in[15] to start chain 15
set scan_head_place {96.0 80.0}              ;# um, west of the banks between the bank rows, 87 um from scan_in[15]
set eco_max_buffer_percent 1
set eco_dropin_buffer_percent 4              ;# with drop-in budgets, which took 1,108 buffers at a cap of 1% and wanted more
set eco_detail_route_iterations 10           ;# route11's ECO stage ends clean; 4 left 1,901 violations in route10
