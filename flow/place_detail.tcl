# ==========================================================================
# place_detail.tcl  Electrical repair and detailed placement of tnr
# ==========================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/unit_paths.tcl
set_thread_count $thread_count

read_db $build_dir/place_global.odb
read_timing_libraries
read_constraints $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set scan_area [[odb::dbDoubleProperty_find $block scan_netlist_area_um2] getValue]

# --------------------------------------------------------------------------
# Electrical repair and detailed placement
# --------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole block, whose
# wire to the far constant outputs had a slew of 1.7 ns. Each load gets a
# tie cell of its own beside it.
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# Every port gets a buffer of its own. buffer_ports skips the inputs held
# by case analysis, so those are buffered by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port_name $held_ports {
    insert_buffer -net [[[$block findBTerm $port_name] getNet] getName] -buffer_cell $port_buffer \
        -buffer_name port_buffer_$port_name -net_name ${port_name}_buffered
}

# scan_en reaches every scan flop and clock gate, and test_mode the SRAM
# enable gates. The case analysis holds both constant, so a repair under it
# sees no slew on them and leaves each as one net. They are repaired free,
# so that each gets a buffer tree from the loads' places, with a margin for
# the routed wires that the placement estimate does not see.
foreach port_name $held_ports {
    unset_case_analysis [get_ports $port_name]
}
estimate_parasitics -placement
repair_design -slew_margin $place_slew_margin_pct -cap_margin $place_slew_margin_pct
foreach port_name $held_ports {
    set_case_analysis 0 [get_ports $port_name]
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/place_paths.txt
set timing [open $report_dir/place_timing.txt w]
puts $timing [format "%-24s %10.1f ps" "setup WNS" [expr {min(0.0, [sta::worst_slack_cmd max]) * 1e12}]]
puts $timing [format "%-24s %10.1f ps" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
puts $timing [format "%-24s %10.1f ps" "hold WNS" [expr {min(0.0, [sta::worst_slack_cmd min]) * 1e12}]]
set placed_area 0.0
set placed_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set placed_area [expr {$placed_area + [cell_area $master]}]
        incr placed_cells
    }
}
puts $timing [format "%-24s %10.1f um2" "scan netlist area" $scan_area]
puts $timing [format "%-24s %10.1f um2" "placed cell area" $placed_area]
puts $timing [format "%-24s %10d" "placed cells" $placed_cells]
close $timing
report_unit_paths $report_dir/place_units.txt 200000

# The database is kept for diagnosis when a check below fails, and takes
# its final name only once every check has passed.
write_db $build_dir/place_unchecked.odb

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, ports without a delay,
# loops and clock problems stop the run.
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
    puts "check_setup: [lindex $problem 0]"
    foreach object [lrange $problem 1 20] { puts "  $object" }
}
if {[llength $problems]} {
    error "place: the constraints leave [llength $problems] kinds of problem"
}

# Macros inside the core, on the manufacturing grid, without overlap
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set box [$macro getBBox]
    lassign [$macro getLocation] x y
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$macro getName] lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        error "place: macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "place: macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# Every supply pin on the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "place: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

file rename -force $build_dir/place_unchecked.odb $build_dir/place.odb
