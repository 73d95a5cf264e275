#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

cases=tests/cases/checks
kit_lef=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lef
tech_lef=$kit_lef/asap7_tech_1x_201209.lef
lefs=(--lef "$tech_lef" --lef "$kit_lef/asap7sc7p5t_28_L_1x_220121a.lef" --lef "$kit_lef/asap7sc7p5t_28_SL_1x_220121a.lef")
for macro in fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64; do
    lefs+=(--lef "$kit_lef/$macro.lef")
done
passed=0
failed=0

# expect CASE STATUS TEXT COMMAND...: the command exits with STATUS (0, 1 or 2) and prints TEXT.
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    local output actual
    output=$("$@" 2>&1)
    actual=$?
    if [[ $actual -eq $status ]] && grep -qF -- "$text" <<<"$output"; then
        passed=$((passed + 1))
        echo "ok     $name: exit $actual, '$text'"
    else
        failed=$((failed + 1))
        echo "WRONG  $name: exit $actual, wanted $status and '$text' from $*"
        sed 's/^/        /' <<<"$output"
    fi
}

placed() {
    python3 scripts/checks/floorplan_scan.py --placed "$cases/$1" --floorplan "$cases/floorplan_good.def" \
        "${lefs[@]}" --settings "$cases/${2:-settings.tcl}" "${@:3}"
}

# SLVT SHARE
expect slvt_heavy 1 "FAIL slvt_share: 75.0%" python3 scripts/checks/slvt_share.py $cases/slvt_heavy.v
expect slvt_missing 2 "cannot read" python3 scripts/checks/slvt_share.py $cases/missing.v

# GRID SHARE
expect grid_wide_straps 1 "FAIL grid_share M6" python3 scripts/checks/grid_share.py $cases/grid_wide_straps.def --lef "$tech_lef"
expect grid_good 0 "PASS grid_share M7" python3 scripts/checks/grid_share.py $cases/floorplan_good.def --lef "$tech_lef" \
    --layers M6,M7
expect grid_no_m5_straps 1 "FAIL grid_share M5: straps take 0.0%" \
    python3 scripts/checks/grid_share.py $cases/floorplan_good.def --lef "$tech_lef"
expect grid_not_def 2 "cannot read" python3 scripts/checks/grid_share.py $cases/slvt_heavy.v --lef "$tech_lef"

# UTILIZATION
expect utilization_low 1 "FAIL utilization: 35.6%" python3 scripts/checks/utilization.py $cases/utilization_low.def "${lefs[@]}"
expect utilization_good 0 "PASS utilization: 60.1%" python3 scripts/checks/utilization.py $cases/floorplan_good.def "${lefs[@]}"
expect utilization_no_cell_lef 2 "no LEF for" python3 scripts/checks/utilization.py $cases/floorplan_good.def --lef "$tech_lef"

# POWER SOURCES
expect power_sources_moved 1 "FAIL power_sources VSS" \
    python3 scripts/checks/power_sources.py $cases/power_config.toml $cases/power_grid_moved.toml
expect power_sources_good 0 "PASS power_sources VDD" \
    python3 scripts/checks/power_sources.py $cases/power_config.toml $cases/power_grid.toml
expect power_sources_missing 2 "cannot read" \
    python3 scripts/checks/power_sources.py $cases/power_config.toml $cases/missing.toml

# PLACED SLACK
expect placed_setup_unlisted 1 "FAIL placed_slack setup" \
    python3 scripts/checks/placed_slack.py $cases/placed_summary_setup.rpt --pending $cases/pending_stale
expect placed_setup_listed 0 "OPEN placed_slack setup" \
    python3 scripts/checks/placed_slack.py $cases/placed_summary_setup.rpt --pending $cases/pending_placed_setup
expect placed_stale_row 1 "FAIL placed_slack pending/hold" \
    python3 scripts/checks/placed_slack.py $cases/placed_summary_setup.rpt --pending $cases/pending_placed_stale
expect routed_clean_stale_row 1 "FAIL routed_result pending/drc" \
    python3 scripts/checks/routed_result.py $cases/routed_summary_clean.rpt --pending $cases/pending_routed_drc_only
expect routed_dirty_listed 0 "OPEN routed_result drc" \
    python3 scripts/checks/routed_result.py $cases/routed_summary_dirty.rpt --pending $cases/pending_routed_dirty
expect routed_dirty_unlisted 1 "FAIL routed_result setup_ss" \
    python3 scripts/checks/routed_result.py $cases/routed_summary_dirty.rpt --pending $cases/pending_routed_drc_only
expect routed_cut 2 "has no line for hold_ff" \
    python3 scripts/checks/routed_result.py $cases/routed_summary_cut.rpt --pending $cases/pending_routed_dirty
expect placed_cut_summary 2 "no line for hold" \
    python3 scripts/checks/placed_slack.py $cases/placed_summary_cut.rpt --pending $cases/pending_placed_setup

# CLOCK TREE
clock_tree() {
    python3 scripts/checks/clock_tree.py "$cases/$1" --clocks clk pclk "${@:2}"
}
expect clock_tree_good 0 "PASS clock_tree clk: skew 19.2 ps" clock_tree clock_tree_good.rpt
expect clock_tree_skew 1 "FAIL clock_tree clk: skew 124.0 ps" clock_tree clock_tree_skew.rpt
expect clock_tree_no_pclk 2 "has no section for pclk" clock_tree clock_tree_no_pclk.rpt
expect clock_tree_cut 2 "section clk has no END line" clock_tree clock_tree_cut.rpt
expect clock_tree_garbled 2 "line not understood" clock_tree clock_tree_garbled.rpt
expect clock_tree_offset 0 "PASS clock_tree clk: skew 14.7 ps" clock_tree clock_tree_skew.rpt \
    --offset 'u_lookup0.descriptor_stream_held*=110/50'
expect clock_tree_offset_unmatched 2 "no register sink fits" clock_tree clock_tree_skew.rpt --offset 'u_none*=60/40'
expect clock_tree_offset_garbled 2 "is not PATTERN=SS[/FF]" clock_tree clock_tree_skew.rpt --offset 'u_lookup0*=late'

# FLOORPLAN AND SCAN
expect floorplan_good 0 "PASS floorplan_scan: 0 items failed" placed floorplan_good.def
expect floorplan_pin_edge 1 "FAIL floorplan_scan pins/scan_*" placed floorplan_pin_edge.def
expect floorplan_orientation 1 "FAIL floorplan_scan macros/orientation/i1: R0" placed floorplan_orientation.def
expect floorplan_keepout 1 "FAIL floorplan_scan macros/keepout" placed floorplan_keepout.def
expect floorplan_chains 1 "FAIL floorplan_scan scan/chains: 15 chains" placed floorplan_chains.def
expect floorplan_chain_long 1 "FAIL floorplan_scan scan/length: longest 3, at most 2: 17 clk scan flops" \
    placed floorplan_chain_long.def
expect floorplan_scan_gate 0 "PASS floorplan_scan scan/ends" placed floorplan_scan_gate.def
expect floorplan_scan_gate_other 1 "FAIL floorplan_scan scan/ends: chains 0 do not" placed floorplan_scan_gate_other.def
expect floorplan_above_m7 1 "FAIL floorplan_scan stack/layout_layers: uses M8" placed floorplan_above_m7.def
expect settings_above_m7 1 "FAIL floorplan_scan settings/routing_layers: M2-M8" placed floorplan_good.def settings_above_m7.tcl
expect settings_outline_moved 1 "FAIL floorplan_scan outline/frozen: die 218.160 x 111.240 um, frozen at 218.160 x 111.780 um" \
    placed floorplan_good.def settings_outline_moved.tcl
expect floorplan_utilization_low 1 "FAIL floorplan_scan outline/utilization" \
    python3 scripts/checks/floorplan_scan.py --placed $cases/floorplan_good.def --floorplan $cases/utilization_low.def \
    "${lefs[@]}" --settings $cases/settings.tcl
expect settings_missing 2 "cannot read the inputs" placed floorplan_good.def missing.tcl
expect pending_open 0 "OPEN floorplan_scan macros/orientation/i1" \
    placed floorplan_orientation.def settings.tcl --pending $cases/pending_orientation
expect pending_stale 1 "FAIL floorplan_scan pending/macros/keepout" \
    placed floorplan_good.def settings.tcl --pending $cases/pending_stale

# GDS LAYERS
# The self-test draws its own small GDS and LEF files, since neither is kept in the repository.
case_dir=$(mktemp -d)
trap 'rm -rf "$case_dir"' EXIT
gds_python=${PYTHON_EXE:-python3}
gds_case() {
    "$gds_python" $cases/gds_layers_case.py "$1" "$case_dir/$1.gds" || echo "cannot draw case $1"
    "$gds_python" scripts/checks/gds_layers.py "$case_dir/$1.gds" --layer-map "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
}
expect gds_good 0 "PASS gds_layers layers: M1 3, M2 3, M3 3" gds_case good
expect gds_m8 1 "FAIL gds_layers above_m7: M8 (80) 2 shapes" gds_case m8
expect gds_v7_pin 1 "FAIL gds_layers above_m7: V7 (75) 1 shapes" gds_case v7_pin
expect gds_no_top 1 "FAIL gds_layers top: fetlar_pfu missing" gds_case no_top
expect gds_extra_top 1 "other top cells: stray" gds_case extra_top
expect gds_empty_m3 1 "FAIL gds_layers empty: M3 hold no shape" gds_case empty_m3
expect gds_missing 2 "cannot read the inputs" \
    "$gds_python" scripts/checks/gds_layers.py $cases/missing.gds --layer-map "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"
expect gds_cut_layer_map 2 "names no layer above M7" \
    "$gds_python" scripts/checks/gds_layers.py "$case_dir/good.gds" --layer-map $cases/layer_map_cut.lyt
expect gds_no_layer_map 2 "no metal layer in the layer map" \
    "$gds_python" scripts/checks/gds_layers.py $cases/missing.gds --layer-map $cases/settings.tcl

# LEF ABSTRACT
# Each abstract is written from the small floorplan with one fault.
lef_case() {
    python3 $cases/lef_abstract_case.py "$1" $cases/floorplan_good.def "$case_dir/$1.lef" || echo "cannot write case $1"
    python3 scripts/checks/lef_abstract.py "$case_dir/$1.lef" --floorplan $cases/floorplan_good.def --lef "$tech_lef"
}
expect lef_good 0 "PASS lef_abstract: 0 items failed" lef_case good
expect lef_pin_layer 1 "FAIL lef_abstract pins/east: 1 of 4 off plan, such as apb_psel on M5" lef_case pin_layer
expect lef_pin_edge 1 "FAIL lef_abstract pins/north: 1 of 2 off plan, such as leaf_valid off the north edge" lef_case pin_edge
expect lef_m8 1 "FAIL lef_abstract stack: shapes on M8" lef_case m8
expect lef_v7_supply 1 "FAIL lef_abstract supply/power: VDD on V7" lef_case v7_supply
expect lef_no_m6_obs 1 "FAIL lef_abstract obstructions: no OBS on M6" lef_case no_m6_obs
expect lef_size 1 "FAIL lef_abstract size: SIZE 218.700 BY 111.240 um" lef_case size
expect lef_missing_pin 1 "FAIL lef_abstract pins/names: 1 floorplan pins missing" lef_case missing_pin
expect lef_garbled 2 "not understood: RECTANGLE" lef_case garbled
expect lef_cut 2 "MACRO of fetlar_pfu has no END" lef_case cut
expect lef_missing 2 "cannot read the inputs" \
    python3 scripts/checks/lef_abstract.py $cases/missing.lef --floorplan $cases/floorplan_good.def --lef "$tech_lef"

# LIBERTY MODEL
liberty() {
    python3 scripts/checks/liberty_model.py "$cases/$1" --timing "$cases/$2" --corner "${3:-SS}"
}
expect liberty_good 0 "PASS liberty_model SS: 0 items failed" liberty liberty_good.lib port_timing_good.rpt
expect liberty_data_late 1 "FAIL liberty_model SS setup/data (clk): model 110.0 ps (data[1]), block 139.5 ps" \
    liberty liberty_good.lib port_timing_data_late.rpt
expect liberty_ready_derated 1 "FAIL liberty_model SS late/ready (clk)" liberty liberty_good.lib port_timing_ready_derated.rpt
expect liberty_extra_port 1 "FAIL liberty_model SS arcs: 2 timed figures that the model has no arc for" \
    liberty liberty_good.lib port_timing_extra_port.rpt
expect liberty_constant 0 "ports constant in this mode, which need no arc: scan_out at 0 (2 ports)" \
    liberty liberty_good.lib port_timing_constant.rpt
expect liberty_constant_arcs 1 "FAIL liberty_model SS arcs: 2 arcs of the model on ports that the block holds constant" \
    liberty liberty_good.lib port_timing_constant_ready.rpt
expect liberty_untimed 1 "FAIL liberty_model SS paths: 1 ports with a port delay have no timed path" \
    liberty liberty_good.lib port_timing_untimed.rpt
expect liberty_report_cut 2 "the report has no end line" liberty liberty_good.lib port_timing_cut.rpt
expect liberty_report_garbled 2 "line 5 not understood" liberty liberty_good.lib port_timing_garbled.rpt
expect liberty_slew_axis 2 "not at an ideal slew" liberty liberty_slew_axis.lib port_timing_good.rpt
expect liberty_view_cut 2 "has no closing brace" liberty liberty_cut.lib port_timing_good.rpt
expect liberty_other_corner 2 "is not a view of corner FF" liberty liberty_good.lib port_timing_good.rpt FF
expect liberty_missing 2 "cannot read the inputs" liberty missing.lib port_timing_good.rpt

echo "check-selftest: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
