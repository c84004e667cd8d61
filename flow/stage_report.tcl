# ==========================================================================
# stage_report.tcl  Short timing and layout report of a stage
# ==========================================================================

# Setup at the slow corner, hold at both, and the placed cells without
# macros, taps and fillers. An overflow or DRC count of "-" means that the
# stage does not measure it.
proc write_stage_report {stage {overflow -} {drc_count -}} {
    set block [ord::get_db_block]
    set area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {$area + [cell_area $master]}]
        incr cells
    }

    set report [open $::report_dir/${stage}_timing.txt w]
    puts $report [format "%-24s %12s" stage $stage]
    puts $report [format "%-24s %12.1f ps" "setup WNS slow" \
                      [expr {min(0.0, [sta::worst_slack_scene slow max]) * 1e12}]]
    puts $report [format "%-24s %12.1f ps" "setup TNS slow" \
                      [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e12}]]
    foreach corner {slow fast} {
        puts $report [format "%-24s %12.1f ps" "hold WNS $corner" \
                          [expr {min(0.0, [sta::worst_slack_scene $corner min]) * 1e12}]]
    }
    puts $report [format "%-24s %12s" overflow $overflow]
    puts $report [format "%-24s %12s" "DRC count" $drc_count]
    puts $report [format "%-24s %12.1f um2" "cell area" $area]
    puts $report [format "%-24s %12d" cells $cells]
    close $report

    set report [open $::report_dir/${stage}_timing.txt]
    puts [read $report]
    close $report
}

# Violations of a detailed-route report by type and layer, with the run
# time; returns the count. The caller deletes the report before routing,
# so a missing report stops the stage rather than reading as no violation.
proc write_drc_summary {drc_report summary_file title minutes threads} {
    if {![file exists $drc_report]} {
        error "detailed route wrote no violation report $drc_report"
    }
    set drc_count 0
    set counts {}
    set file [open $drc_report]
    set type ""
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*violation type:\s*(\S+)} $line -> type]} {
            incr drc_count
        } elseif {[regexp {^\s*bbox = .* on Layer (\S+)} $line -> layer]} {
            dict incr counts [format "%-16s %s" $type $layer]
        }
    }
    close $file
    set summary [open $summary_file w]
    puts $summary [format "%-24s %8.1f min at %d threads" $title $minutes $threads]
    puts $summary [format "%-24s %8d" "violations" $drc_count]
    foreach key [lsort [dict keys $counts]] {
        puts $summary [format "%-24s %8d" $key [dict get $counts $key]]
    }
    close $summary
    return $drc_count
}
