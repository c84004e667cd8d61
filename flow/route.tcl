# ==========================================================================
# route.tcl  Detailed route of tnr
# ==========================================================================
# The same script routes the block again after the engineering change
# (TNR_ROUTE_STAGE=eco_route), on the global routes that eco_repair.tcl
# kept up to date.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl
source [file dirname [info script]]/unit_paths.tcl

set stage [expr {[info exists ::env(TNR_ROUTE_STAGE)] ? $::env(TNR_ROUTE_STAGE) : "route"}]
set stage_files {
    route     {route_global.odb route.odb}
    eco_route {eco_shift.odb    eco.odb}
}
if {![dict exists $stage_files $stage]} {
    error "route: unknown stage $stage"
}
lassign [dict get $stage_files $stage] input_db output_db
read_db $build_dir/$input_db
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
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_clock_layer
set_thread_count $route_thread_count

# The router stopped twice on DRT-1231 (a pin without an access point)
# when it routed only the touched nets of the change (run clean-2, on scan
# inputs and enables beside the changed cells, also with their neighbours'
# nets stripped). Every signal wire is therefore removed, and the change
# is routed whole on its global routes.
if {$stage eq "eco_route"} {
    set stripped 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr stripped
        }
    }
    puts "eco_route: wires of $stripped nets removed"
}

set drc_report $report_dir/${stage}_drc.rpt
file delete $drc_report
set start [clock seconds]
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
    -drc_report_iter_step 1 -verbose 1
set route_minutes [expr {([clock seconds] - $start) / 60.0}]
set_thread_count $thread_count
check_antennas -report_file $report_dir/${stage}_antennas.txt

write_db $build_dir/$output_db

# --------------------------------------------------------------------------
# Violations by type and layer
# --------------------------------------------------------------------------
set drc_count [write_drc_summary $drc_report $report_dir/${stage}_drc_summary.txt \
                   "detailed route" $route_minutes $route_thread_count]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${stage}_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 1 >> $report_dir/${stage}_paths.txt
report_unit_paths $report_dir/${stage}_units.txt 200000
write_stage_report $stage - $drc_count
