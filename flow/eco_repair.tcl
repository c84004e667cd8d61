# ==========================================================================
# eco_repair.tcl  Engineering change on the routed database, one mode
# ==========================================================================
# Repairs slew, capacitance and hold on the routed block in the mode that
# TNR_ECO_MODE names (func or shift), reading the database that
# TNR_ECO_INPUT names and writing eco_MODE.odb. Buffers and sizes change;
# every other cell keeps its place. The wires of each net that the change
# touches are removed and its global route is made again, so that
# eco_route.tcl routes only those nets.
#
# The flow cannot time shift mode as sign-off does, because OpenSTA passes
# no clock edge through a clock gate whose test enable is held at 1. Both
# modes are therefore read here with scan_en free, as in the clock tree and
# global route stages: shift mode then times the paths between pclk and
# clk, which the tester drives in phase, and every scan and data input.
# test_mode is freed as well, because a net held constant by the case
# analysis has no slew for the repair to see, while sign-off checks the
# slew of every net (run clean-1: the SRAM enable gates fed from test_mode
# at 0.57 ns).

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count $thread_count

set mode $::env(TNR_ECO_MODE)
if {![dict exists $eco_sdc_files $mode]} {
    error "eco_repair: no constraints for mode $mode"
}
read_db $::env(TNR_ECO_INPUT)
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------
define_corners slow fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

set ::clock_tree_built 1
read_constraints [dict get $eco_sdc_files $mode]
foreach port $eco_free_ports {
    unset_case_analysis [get_ports $port]
}
# The paths between the clocks, timed in shift mode only, are repaired
# against a larger hold uncertainty that covers the drift of the pclk delay
# chain when the block is routed again (settings_route.tcl).
if {$mode eq "shift"} {
    foreach {from to} [list $clock_port $apb_clock_port $apb_clock_port $clock_port] {
        set_clock_uncertainty -hold $eco_cross_hold_uncertainty_ps \
            -from [get_clocks $from] -to [get_clocks $to]
    }
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set_routing_layers -signal $min_signal_layer-$max_signal_layer \
    -clock $min_clock_layer-$max_clock_layer
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------------
# Snapshot of the cells and nets before the change
# --------------------------------------------------------------------------
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
}

proc inst_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [inst_state $inst]
}

# --------------------------------------------------------------------------
# Repair on extracted parasitics
# --------------------------------------------------------------------------
# The block is extracted as sign-off extracts it, and each corner reads the
# SPEF on its own. Nets that the repair makes or changes have no extracted
# parasitics and are taken at their pin loads, which the margins cover.
# Placement estimates read 0.02 ns lower than the extraction on the scan
# enable nets (run clean-2: 110 pins over the slew limit at FF after a
# repair on them).
foreach {layer ohms} $cut_resistance_ohm {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $build_dir/eco_${mode}.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -min
report_worst_slack -max

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
set_dont_use [get_lib_cells $hold_cells]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco_${mode}_congestion.rpt
global_connect
report_worst_slack -min
report_worst_slack -max

# The stage's timing report reads the extraction, so it is written here,
# before the check below moves the session to estimates. That check adds
# only buffers on new nets, which the change's summary counts.
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -digits 1 \
    > $report_dir/eco_${mode}_paths.txt
write_stage_report eco_$mode

# --------------------------------------------------------------------------
# Nets that the repair made, timed on their global routes
# --------------------------------------------------------------------------
# A net that the repair above made has no extraction, so it was taken at
# its pin loads. In run power-3 one such net, behind a slew buffer of this
# stage, reached 87 loads over a 32 um box, and its pins ended at up to
# 0.373 ns at FF on the final route against the limit of 0.32. Each new
# net now has its global route, and is timed on the estimate from it and
# repaired again with the same margin. Every net that was there before the
# session is held, so that only the new nets and their new buffers change.
# The estimates read hold far from the extraction (a trial of this check
# on run power-3's routed database read -29 ps on them against +10 ps on
# the extraction), so nothing but slew and load is judged on them.
estimate_parasitics -global_routing
set held {}
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    if {[dict exists $nets_before [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    } else {
        incr new_nets
    }
}
set cells_before_check [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/eco_${mode}_congestion_new.rpt
global_connect
foreach net $held {
    $net setDoNotTouch 0
}
set new_net_buffers [expr {[llength [$block getInsts]] - $cells_before_check}]
puts "ECO $mode: $new_net_buffers buffers added on $new_nets new nets, timed on their global routes"

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------
# A net is touched when its pins changed or one of its cells changed
# master, place or orientation. New nets have no wires yet, and the
# incremental global route drops the wires of the nets that it takes up
# again. The counts go into the stage report.
proc touch_nets {inst} {
    upvar touched touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}

set touched {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq [inst_state $inst]} {
        continue
    }
    lappend changed $inst
    touch_nets $inst
}
set changed_nets [dict size $touched]

# A new or moved cell can take the pin access of its neighbours, and the
# router then stops on a pin of an untouched net (DRT-1231 on run clean-2,
# a scan input beside a new buffer). The nets of every cell within the
# reach below of a changed cell are routed again as well.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {round($eco_neighbour_x_um * $dbu)}]
set reach_y [expr {round($eco_neighbour_y_um * $dbu)}]
set bucket [expr {round(5.0 * $dbu)}]
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
            dict lappend buckets $bx,$by $inst
        }
    }
}
set neighbours 0
foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $buckets $bx,$by]} continue
            foreach other [dict get $buckets $bx,$by] {
                set obox [$other getBBox]
                if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
                touch_nets $other
                incr neighbours
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
# The wires of the touched nets are kept, because the next mode's session
# extracts this database: with the wires of the neighbours' nets removed,
# the shift session of run clean-3 took the pclk tree 18 ps early and left
# 11 hold misses at FF. The change is routed whole afterwards anyway.
set unwired 0
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unwired
    }
}

set added [expr {[llength [$block getInsts]] - [dict size $insts_before]}]
set summary [open $report_dir/eco_${mode}.txt w]
puts $summary [format "%-32s %8d" "cells added" $added]
puts $summary [format "%-32s %8d" "cells changed" [llength $changed]]
puts $summary [format "%-32s %8d" "nets of changed cells" $changed_nets]
puts $summary [format "%-32s %8d" "nets touched with neighbours" [dict size $touched]]
puts $summary [format "%-32s %8d" "touched nets without wires" $unwired]
puts $summary [format "%-32s %8d" "new nets timed on global routes" $new_nets]
puts $summary [format "%-32s %8d" "buffers added on them" $new_net_buffers]
close $summary
puts "ECO $mode: $added cells added, [dict size $touched] nets touched, $unwired without wires"

write_db $build_dir/eco_$mode.odb
