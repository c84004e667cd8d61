# ==========================================================================
# global_route.tcl  Global route and repair on its parasitics
# ==========================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count $thread_count

read_db $build_dir/cts.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

set ::clock_tree_built 1
read_constraints $sdc_file

# scan_en is free for hold repair of the shift paths, as in the clock tree
# stage, and test_mode so that its buffer tree stays repaired.
foreach port_name $held_ports {
    unset_case_analysis [get_ports $port_name]
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# --------------------------------------------------------------------------
# Electrical repair before the first route
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
detailed_placement

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# M8 and M9 carry only the grid.
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow stops the run here. The congestion report and the database
# are kept for the diagnosis.
set congestion_report $report_dir/global_route_congestion.rpt
file delete $congestion_report
if {[catch {global_route -congestion_iterations $congestion_iterations \
                -congestion_report_file $congestion_report -verbose} message]} {
    set markers 0
    if {[file exists $congestion_report]} {
        set file [open $congestion_report]
        set markers [regexp -all -line {^violation type} [read $file]]
        close $file
    }
    write_db $build_dir/route_overflow.odb
    error "global_route: overflow in $markers places: $message"
}

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin_pct -cap_margin $route_slew_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -max_passes $repair_passes -verbose
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_dont_use [get_lib_cells $hold_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas -iterations 5
check_antennas -report_file $report_dir/global_route_antennas.txt

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/global_route_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 1 \
    >> $report_dir/global_route_paths.txt
write_stage_report global_route 0

write_db $build_dir/route_global.odb
