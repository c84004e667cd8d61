# ==========================================================================
# ir_estimate.tcl  Static drop estimate at given feed points
# ==========================================================================
# Run as:
#   IR_DB=DB IR_LOC=PREFIX IR_REPORT=FILE openroad -no_init -no_splash -exit scripts/ir_estimate.tcl
#
# PREFIX_VDD.loc and PREFIX_VSS.loc come from scripts/power_sources.py --loc.
# The activity is uniform, not the workload's, so the figure only compares
# grids and feed points before sign-off can judge a routed block.
source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {IR_DB IR_LOC IR_REPORT} {
    if {![info exists ::env($name)]} {
        error "ir_estimate: $name is not set"
    }
}
# An input activity of 0.03 puts the cells near the workload's 15 mW beside
# the macros' 7.5 mW, so that the share of the current from each is about
# the workload's.
set input_activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.03}]

# Libraries at the typical corner; the macro views carry no power, and the
# macros are given the specified full-load power below.
foreach flavour $vt_flavours {
    foreach lib [glob $lib_dir/asap7sc7p5t_*_${flavour}_TT_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach master $macro_masters {
    read_liberty build/views/$master.lib
}
read_db $::env(IR_DB)
read_sdc $sdc_file

# The kit gives M8 and M9 no resistance: the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
estimate_parasitics -placement
set_power_activity -input -activity $input_activity -duty 0.5

set macro_mw {fakeram_256x64 0.9 fakeram7_128x64 0.6}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    }
}

set report [open $::env(IR_REPORT) w]
puts $report "ir estimate of $::env(IR_DB), input activity $input_activity, TT, placement parasitics"
report_power > [file rootname $::env(IR_REPORT)]_power.txt
foreach {net volts} {VDD 0.70 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set voltage_file [file rootname $::env(IR_REPORT)]_$net.csv
    analyze_power_grid -net $net -vsrc $::env(IR_LOC)_$net.loc -voltage_file $voltage_file
    # Worst node from the voltage file: instance, terminal, layer, x, y, voltage
    set worst 0.0
    set where ""
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [lmap field [split $line ","] { string trim $field }]
        if {[llength $fields] != 6} {
            error "ir_estimate: unread line in $voltage_file: $line"
        }
        lassign $fields inst terminal layer x y v
        set drop [expr {$net eq "VDD" ? 0.70 - $v : $v}]
        if {$drop > $worst} {
            set worst $drop
            set where "$inst ($x, $y)"
        }
    }
    close $file
    if {$where eq ""} {
        error "ir_estimate: no node in $voltage_file"
    }
    puts $report [format "%-4s worst drop %6.2f mV  %5.3f %% of 0.70 V  at %s" $net [expr {$worst * 1e3}] \
        [expr {100.0 * $worst / 0.70}] $where]
}
close $report
puts [exec cat $::env(IR_REPORT)]
