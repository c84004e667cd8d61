# ==========================================================================
# finish.tcl  Fill, final views and extracted timing of tnr
# ==========================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count $thread_count

# The routed database, or the engineering change on it (make ECO=1)
read_db [expr {[info exists ::env(TNR_FINISH_INPUT)] ? $::env(TNR_FINISH_INPUT) : "$build_dir/route.odb"}]
set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir $report_dir $build_dir/logs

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

# --------------------------------------------------------------------------
# Fill and supplies
# --------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

foreach {layer resistance} $top_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db $final_dir/tnr.odb
write_def $final_dir/tnr.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $final_dir/tnr.v

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------
# KLayout finds the LEFs relative to the DEF, so the technology file is
# generated for the final folder and the DEF is named by its real path. A
# LEF that is not found loses its vias with only a warning, so the run
# stops on those warnings.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $klayout_tech --output $final_dir/tnr.lyt \
    --lef-files $tech_lef {*}$stdcell_lefs {*}$macro_lefs \
    --reference-dir $final_dir >@ stdout 2>@ stderr

set ::env(GDS_ALLOW_EMPTY) [join $empty_gds_cells |]
set gds_log $build_dir/logs/finish_gds.log
set failed [catch {
    exec klayout -zz -rd design_name=$design_top -rd in_def=[file normalize $final_dir/tnr.def] \
        -rd in_files=[join $stdcell_gds] -rd seal_file= -rd out_file=$final_dir/tnr.gds \
        -rd tech_file=$final_dir/tnr.lyt -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >& $gds_log
} message]
set log [open $gds_log]
set gds_output [read $log]
close $log
puts -nonewline $gds_output
if {$failed} {
    error "finish: GDS merge failed, see $gds_log: $message"
}
set lost [regexp -all -line {Invalid via name|Macro not found in LEF} $gds_output]
if {$lost} {
    error "finish: $lost vias or macros missing from the LEFs in the GDS, see $gds_log"
}

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------
# Each corner reads the SPEF on its own, or the fast corner keeps the
# slow one's parasitics.
file delete $final_dir/tnr.spef
foreach {layer ohms} $cut_resistance_ohm {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/tnr.spef
if {![file exists $final_dir/tnr.spef]} {
    error "finish: extraction wrote no SPEF"
}
read_spef -corner slow $final_dir/tnr.spef
read_spef -corner fast $final_dir/tnr.spef

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/final_paths.txt
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 1 >> $report_dir/final_paths.txt
report_clock_latency -scenes slow -digits 1 > $report_dir/final_clock.txt
report_clock_latency -scenes fast -digits 1 >> $report_dir/final_clock.txt
report_clock_skew -setup -scenes slow -digits 1 >> $report_dir/final_clock.txt
report_clock_skew -hold -scenes fast -digits 1 >> $report_dir/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
write_stage_report final
