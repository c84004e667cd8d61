# ==========================================================================
# vt_recovery.tcl  Vt recovery on the routed database, one mode
# ==========================================================================
# Moves each logic cell and flop to the highest threshold that its paths
# allow, in the mode that TNR_VT_MODE names, on the routed database that
# TNR_VT_INPUT names. The func session chooses the swaps and writes them to
# vt_swaps_func.txt. The shift session applies them to the same database,
# takes back any that its paths do not allow, and writes vt_swaps_shift.txt,
# which vt_apply.tcl applies. No session writes a database, because the
# extraction that they time drops the router's patches (run power-1: 11
# wires missing from the GDS). Clock cells keep the threshold that the
# clock tree gave them.
#
# A swap keeps the cell's footprint and pin shapes, which every class of a
# function and size shares in the kit, so no wire changes.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/settings_route.tcl
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/stage_report.tcl
set_thread_count $thread_count

set mode $::env(TNR_VT_MODE)
if {![dict exists $eco_sdc_files $mode]} {
    error "vt_recovery: no constraints for mode $mode"
}
read_db $::env(TNR_VT_INPUT)
set block [ord::get_db_block]

# Swap lists hold a line a cell: name, old master, new master. They are
# split on spaces, not as Tcl lists, which would drop the escapes of
# bracketed instance names.
proc read_swaps {file_name} {
    set handle [open $file_name]
    set swaps {}
    foreach line [split [string trim [read $handle]] "\n"] {
        if {$line eq ""} continue
        lappend swaps [regexp -all -inline {\S+} $line]
    }
    close $handle
    return $swaps
}

# --------------------------------------------------------------------------
# Corners and constraints
# --------------------------------------------------------------------------
# Slow for setup, fast for hold, and typical for both, each on the block's
# own extraction as sign-off reads it.
set typical_libs [concat [string map {_SS_ _TT_} $stdcell_libs] $macro_libs]
define_corners slow typical fast
source $platform_dir/liberty_suppressions.tcl
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $typical_libs { read_liberty -corner typical $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }

# scan_en and test_mode are freed as in the change stage, because OpenSTA
# passes no clock edge through a gate whose test enable is held at 1, and
# shift mode would leave the gated registers untimed. Both sessions then
# time a superset of the paths that sign-off times in their mode.
set ::clock_tree_built 1
read_constraints [dict get $eco_sdc_files $mode]
foreach port $eco_free_ports {
    unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl

# The shift session times the database with the func session's swaps.
set func_swaps {}
if {$mode ne "func"} {
    set func_swaps [read_swaps $build_dir/vt_swaps_func.txt]
    foreach swap $func_swaps {
        lassign $swap name old now
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "vt_recovery: $name is not a $old in $::env(TNR_VT_INPUT)"
        }
        $inst swapMaster [[ord::get_db] findMaster $now]
    }
}

foreach {layer ohms} $cut_resistance_ohm {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set spef $build_dir/vt_${mode}.spef
write_spef $spef
# Every delay is computed again from the extraction after each round of
# swaps. Incremental updates over thousands of swaps left stale figures:
# on a trial with placement parasitics the session read hold 17 ps worse
# than a new session on the same masters.
proc refresh_timing {} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::spef
    }
    sta::delays_invalid
}
refresh_timing

# --------------------------------------------------------------------------
# Cells that may move
# --------------------------------------------------------------------------
# Clock cells are those that the walk from the clock ports passes through.
proc clock_cells {block} {
    set cells {}
    foreach port [list $::clock_port $::apb_clock_port] {
        set todo [list [[$block findBTerm $port] getNet]]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
                if {!$gate && ![string match BUF* $master] && ![string match INV* $master]} continue
                if {[dict exists $cells [$inst getName]]} continue
                dict set cells [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
                }
            }
        }
    }
    return $cells
}

# The next class up, or "" for RVT and cells outside the three classes
proc higher_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base suffix]} { return "" }
    set next [dict get {SL L L R} $suffix]
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$master eq "NULL"} { return "" }
    return $master
}

# The next class down, or "" for SLVT and cells outside the three classes
proc lower_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base suffix]} { return "" }
    set next [dict get {R L L SL} $suffix]
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
    if {$master eq "NULL"} { return "" }
    return $master
}

# Footprint and pin shapes of two masters are the same
proc same_footprint {first second} {
    if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} { return 0 }
    foreach term [$first getMTerms] {
        set other [$second findMTerm [$term getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach pin [$other getMPins] {
            foreach box [$pin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} { return 0 }
    }
    return 1
}

# Gates and latches keep their class. Flops move: their leakage in LVT is
# about 2.4 nW each at TT, some 28 uW over the block, and an RVT flop's
# clock pin loads the tree 3% less (0.477 against 0.492 fF).
proc fixed_class {master} {
    expr {[string match {DHL*} [$master getName]] || [string match {DLL*} [$master getName]] ||
          [string match {ICG*} [$master getName]]}
}

proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match {SDF*} $name] || [string match {DFF*} $name]}
}

# Routed nets, and the entries and shapes of their wires
proc wire_count {block} {
    set nets 0
    set entries 0
    set shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr nets
        incr entries [$wire length]
        incr shapes [$wire count]
    }
    list $nets $entries $shapes
}

# Worst setup and hold slack over the signal pins of a cell, in ps
proc cell_slack {inst_name} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
        if {[get_property $pin direction] ni {input output}} continue
        set value [get_property $pin slack_max]
        if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
        set value [get_property $pin slack_min]
        if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
    list $setup $hold
}

# Output pins that drive the inputs of a cell. A higher class has a
# smaller input capacitance, so a swap speeds up the cell's drivers and
# can take hold from their other paths.
proc driver_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isOutputSignal]} continue
            set pin [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} { lappend pins $pin }
        }
    }
    return $pins
}

# A driver pin has lost more than half a picosecond of slack and lies
# under the margin or the floor
proc driver_worse {pin before} {
    lassign $before setup hold
    set now_setup [get_property $pin slack_max]
    set now_hold [get_property $pin slack_min]
    if {[string is double -strict $now_hold] && $now_hold < $::vt_hold_floor_ps && $now_hold < $hold - 0.5} { return 1 }
    if {[string is double -strict $now_setup] && $now_setup < $::vt_setup_margin_ps && $now_setup < $setup - 0.5} { return 1 }
    return 0
}

proc pin_slacks {pin} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    list [expr {[string is double -strict $setup] ? $setup : 1e9}] [expr {[string is double -strict $hold] ? $hold : 1e9}]
}

set wires_before [wire_count $block]
set clocks [clock_cells $block]
set checked {}

proc swap {inst master} {
    set old [$inst getMaster]
    set key "[$old getName] [$master getName]"
    if {![dict exists $::checked $key]} {
        dict set ::checked $key [same_footprint $old $master]
    }
    if {![dict get $::checked $key]} {
        error "vt_recovery: [$old getName] and [$master getName] differ in footprint or pins"
    }
    if {![$inst swapMaster $master]} { error "vt_recovery: [$inst getName] does not take [$master getName]" }
}

report_worst_slack -max
report_worst_slack -min
# Worst slack of a corner in ps, from the paths themselves: after many
# swaps and a new reading of the SPEF, sta::worst_slack_scene read -647 ps
# in shift where every path had over 4 ns, as a new session confirmed.
proc worst_slack {scene kind} {
    set worst 1e9
    foreach end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [$end slack] * 1e12)}]
    }
    return $worst
}

set start_setup [worst_slack slow max]
set start_hold  [worst_slack fast min]

# --------------------------------------------------------------------------
# Slew repair by lower classes, func session
# --------------------------------------------------------------------------
# Slew is read on the final wires only here. The driver of each net with a
# clock pin over the clock target at the typical corner moves to SLVT, and
# the driver of each net with a pin over the slew target at the fast corner
# moves one class down. The targets keep a little room for sign-off's own
# timer.
proc slew_violators {scene} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -verbose -scenes $scene
    set text [sta::redirect_string_end]
    set pins {}
    foreach {-> pin} [regexp -all -inline -line {^Pin (\S+) [\^v] \(corner} $text] {
        dict set pins $pin 1
    }
    dict keys $pins
}

# Clock drivers with a pin on their output net over the clock target at
# the typical corner. The report's limit check does not cover clock pins
# here, so each pin's slew is read.
proc clock_slew_drivers {} {
    set drivers {}
    foreach name [dict keys $::clocks] {
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isInputSignal]} continue
                set pin [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
                if {$pin eq "NULL" || $pin eq ""} continue
                sta::redirect_string_begin
                report_slews -scenes typical -digits 2 $pin
                set text [sta::redirect_string_end]
                foreach {-> slew} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
                    if {$slew > $::vt_clock_slew_target_ps} { dict set drivers $name 1 }
                }
            }
        }
    }
    dict keys $drivers
}

proc pin_driver {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { return "" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} { return "" }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

proc slvt_master {name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base suffix]} { return "" }
    set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$master eq "NULL"} { return "" }
    return $master
}

# Worst hold over a cell and the cells on its output nets, whose clock
# arrives earlier when the cell is a clock driver
proc fanout_hold {inst} {
    set hold [lindex [cell_slack [$inst getName]] 1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getInst] eq $inst} continue
            set hold [expr {min($hold, [lindex [cell_slack [[$other getInst] getName]] 1])}]
        }
    }
    return $hold
}

# Targets on the final wires: the clock pins' 60 ps at the typical corner
# and the fast corner's 0.32 ns on every pin, each less a few percent for
# sign-off's own timer
set vt_clock_slew_target_ps 57
set vt_slew_target_ps       310

set slew_moves {}
set clock_moves {}
set slew_back {}
set slew_pins_left 0
set clock_pins_left 0
if {$mode eq "func"} {
    set_max_transition $vt_slew_target_ps [current_design]
    for {set round 0} {$round < 2} {incr round} {
        set moves 0
        set hold_before {}
        set candidates [lmap name [clock_slew_drivers] { $block findInst $name }]
        foreach pin_name [slew_violators fast] { lappend candidates [pin_driver $pin_name] }
        set chosen {}
        foreach driver $candidates {
            if {$driver eq "" || [[$driver getMaster] getType] ne "CORE"} continue
            set name [$driver getName]
            set clock [dict exists $clocks $name]
            if {!$clock && [fixed_class [$driver getMaster]]} continue
            set master [expr {$clock ? [slvt_master [[$driver getMaster] getName]] : [lower_master [[$driver getMaster] getName]]}]
            if {$master eq ""} continue
            if {[dict exists $slew_moves $name] || [dict exists $clock_moves $name] || [dict exists $slew_back $name]} continue
            dict set chosen $name $master
        }
        dict for {name master} $chosen {
            dict set hold_before $name [fanout_hold [$block findInst $name]]
        }
        dict for {name master} $chosen {
            set driver [$block findInst $name]
            dict set [expr {[dict exists $clocks $name] ? "clock_moves" : "slew_moves"}] $name [[$driver getMaster] getName]
            swap $driver $master
            incr moves
        }
        refresh_timing
        if {!$moves} break

        # A faster driver, or an earlier clock, that takes hold under the
        # floor returns
        while 1 {
            set back {}
            dict for {name hold} $hold_before {
                if {![dict exists $slew_moves $name] && ![dict exists $clock_moves $name]} continue
                set now [fanout_hold [$block findInst $name]]
                if {$now < $vt_hold_floor_ps && $now < $hold - 0.5} { lappend back $name }
            }
            if {![llength $back]} break
            foreach name $back {
                set old [expr {[dict exists $slew_moves $name] ? [dict get $slew_moves $name] : [dict get $clock_moves $name]}]
                swap [$block findInst $name] [[ord::get_db] findMaster $old]
                dict unset slew_moves $name
                dict unset clock_moves $name
                dict set slew_back $name 1
            }
            refresh_timing
        }
    }
    set clock_pins_left [llength [clock_slew_drivers]]
    foreach pin_name [slew_violators fast] {
        set driver [pin_driver $pin_name]
        if {$driver eq "" || ![dict exists $clocks [$driver getName]]} { incr slew_pins_left }
    }
    puts [format "vt_recovery: slew, %d clock drivers to SLVT, %d drivers one class down, %d taken back for hold, %d clock drivers and %d data pins still over target" \
        [dict size $clock_moves] [dict size $slew_moves] [dict size $slew_back] $clock_pins_left $slew_pins_left]
}

# --------------------------------------------------------------------------
# Setup repair by lower classes, func session
# --------------------------------------------------------------------------
# Setup can fall in the route that follows the change stage (run power-2:
# met in its sessions, -20.7 ps after its route). Each cell on a path under
# the setup margin at the slow corner moves one class down, the flop that
# launches it included, and a moved cell that now lies under the hold floor
# returns. The wires stay as routed. Cells moved down take no part in the
# recovery that follows.
# Two rounds take a cell from RVT to SLVT, and two more serve the paths
# that the first moves bring under the margin.
set vt_setup_rounds 4

set lowered {}
set lowered_back 0
set locked {}
set original {}
dict for {name old} [dict merge $slew_moves $clock_moves] {
    dict set original $name $old
    dict set locked $name 1
}
foreach name [dict keys $slew_back] { dict set locked $name 1 }
if {$mode eq "func"} {
    for {set round 0} {$round < $vt_setup_rounds} {incr round} {
        # The paths are walked before any slack is read, because reading one
        # updates the timer and leaves the other paths stale.
        set chosen {}
        set hold_before {}
        foreach end [find_timing_paths -path_delay max -scenes slow -slack_max $vt_setup_margin_ps \
                         -group_path_count 1000 -endpoint_path_count 1] {
            foreach pin [[$end path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || $iterm eq ""} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                if {[dict exists $clocks $name] || [dict exists $locked $name] || [dict exists $chosen $name]} continue
                if {[[$inst getMaster] getType] ne "CORE" || [fixed_class [$inst getMaster]]} continue
                set master [lower_master [[$inst getMaster] getName]]
                if {$master eq ""} continue
                dict set chosen $name $master
            }
        }
        foreach name [dict keys $chosen] {
            dict set hold_before $name [lindex [cell_slack $name] 1]
        }
        if {![dict size $chosen]} break
        dict for {name master} $chosen {
            set inst [$block findInst $name]
            if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
            dict set lowered $name [[$inst getMaster] getName]
            swap $inst $master
        }
        refresh_timing
        while 1 {
            set back {}
            dict for {name master} $chosen {
                if {![dict exists $lowered $name]} continue
                set hold [lindex [cell_slack $name] 1]
                if {$hold < $vt_hold_floor_ps && $hold < [dict get $hold_before $name] - 0.5} { lappend back $name }
            }
            if {![llength $back]} break
            foreach name $back {
                swap [$block findInst $name] [[ord::get_db] findMaster [dict get $lowered $name]]
                dict unset lowered $name
                dict set locked $name 1
                incr lowered_back
            }
            refresh_timing
        }
        puts [format "vt_recovery: setup round %d, %5d cells moved down, %4d taken back, worst setup %.1f ps, hold %.1f ps" \
            $round [dict size $chosen] $lowered_back [worst_slack slow max] [worst_slack fast min]]
    }
    dict for {name old} $lowered { dict set locked $name 1 }
}
set repaired_setup [worst_slack slow max]
set setup_bound [expr {min($repaired_setup, $vt_setup_margin_ps)}]
set hold_bound  [expr {min($start_hold, [worst_slack typical min], $vt_hold_floor_ps)}]

# --------------------------------------------------------------------------
# Swaps, func session
# --------------------------------------------------------------------------
# Each pass moves every free cell whose pins keep more than the guard above
# the setup margin, then takes back each moved cell that now lies on a path
# under the setup margin or the hold floor, until none does. A cell taken
# back is not tried again. The guard falls from pass to pass.
set swapped {}
if {$mode eq "func"} {
    foreach guard $vt_recovery_guards_ps {
        # Slacks are all read before the first swap, because each swap
        # makes the timer update before the next read.
        set moved {}
        set chosen {}
        set driver_before {}
        set driver_of {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $clocks $name] || [dict exists $locked $name]} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {[fixed_class [$inst getMaster]]} continue
            set master [higher_master [[$inst getMaster] getName]]
            if {$master eq ""} continue
            lassign [cell_slack $name] setup hold
            if {$setup < $vt_setup_margin_ps + $guard || $hold < $vt_hold_floor_ps} continue
            lappend chosen $inst $master
            set drivers {}
            foreach pin [driver_pins $inst] {
                set pin_name [get_full_name $pin]
                if {![dict exists $driver_before $pin_name]} { dict set driver_before $pin_name [pin_slacks $pin] }
                lappend drivers $pin
            }
            dict set driver_of $name $drivers
        }
        foreach {inst master} $chosen {
            set name [$inst getName]
            if {![dict exists $original $name]} { dict set original $name [[$inst getMaster] getName] }
            dict set moved $name [[$inst getMaster] getName]
            swap $inst $master
        }
        refresh_timing
        set taken_back 0
        while 1 {
            set back {}
            dict for {name old} $moved {
                lassign [cell_slack $name] setup hold
                set worse [expr {$setup < $vt_setup_margin_ps || $hold < $vt_hold_floor_ps}]
                foreach pin [dict get $driver_of $name] {
                    if {$worse} break
                    set worse [driver_worse $pin [dict get $driver_before [get_full_name $pin]]]
                }
                if {$worse} { lappend back $name $old }
            }
            if {![llength $back]} break
            foreach {name old} $back {
                swap [$block findInst $name] [[ord::get_db] findMaster $old]
                dict unset moved $name
                dict set locked $name 1
                incr taken_back
            }
            refresh_timing
        }
        # Last, no path may end under the worst slack that the stage found,
        # or under the margin or the floor where it found more. Every moved
        # cell on such a path, loading one of its nets, driving a side input
        # of one of its cells or sharing a clock leaf with one of its flops,
        # returns.
        for {set round 0} {$round < 10} {incr round} {
            set back {}
            foreach {kind scenes bound} [list max slow $setup_bound min {typical fast} $hold_bound] {
                foreach end [find_timing_paths -path_delay $kind -scenes $scenes -slack_max [expr {$bound - 0.5}] \
                                 -group_path_count 200 -endpoint_path_count 1] {
                    foreach pin [[$end path] pins] {
                        set iterm [sta::sta_to_db_pin $pin]
                        if {$iterm eq "NULL" || $iterm eq ""} continue
                        # The cell on the path, the other loads of its net, and
                        # the drivers of its other inputs, whose slew sets the
                        # slew at its output
                        set loads [list [$iterm getInst]]
                        if {[$iterm getNet] ne "NULL"} {
                            foreach other [[$iterm getNet] getITerms] { lappend loads [$other getInst] }
                        }
                        foreach input [[$iterm getInst] getITerms] {
                            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
                            foreach other [[$input getNet] getITerms] {
                                if {[$other isOutputSignal]} { lappend loads [$other getInst] }
                            }
                        }
                        # A flop's clock arrival moves with the flops on its leaf
                        if {[is_flop [$iterm getInst]]} {
                            set leaf [[[$iterm getInst] findITerm CLK] getNet]
                            if {$leaf ne "NULL"} {
                                foreach other [$leaf getITerms] { lappend loads [$other getInst] }
                            }
                        }
                        foreach inst $loads {
                            set name [$inst getName]
                            if {[dict exists $moved $name] && $name ni $back} { lappend back $name }
                        }
                    }
                }
            }
            if {![llength $back]} break
            foreach name $back {
                swap [$block findInst $name] [[ord::get_db] findMaster [dict get $moved $name]]
                dict unset moved $name
                dict set locked $name 1
                incr taken_back
            }
            refresh_timing
        }
        if {[llength $back]} { error "vt_recovery: paths under the bounds remain after ten rounds of taking back" }
        dict for {name old} $moved { dict set swapped $name [[[$block findInst $name] getMaster] getName] }
        puts [format "vt_recovery: guard %4.0f ps, %6d cells moved up, %5d taken back, worst setup %.1f ps, hold %.1f ps" \
            $guard [dict size $moved] $taken_back [worst_slack slow max] \
            [worst_slack fast min]]
    }
    set handle [open $build_dir/vt_swaps_func.txt w]
    dict for {name old} $original {
        set now [[[$block findInst $name] getMaster] getName]
        if {$now ne $old} { puts $handle "$name $old $now" }
    }
    close $handle
}

# --------------------------------------------------------------------------
# Check, shift session
# --------------------------------------------------------------------------
# The swaps of the func session are read back, and any whose paths in this
# mode fall under the margin or the floor returns to its old class.
set taken_back 0
if {$mode ne "func"} {
    set handle [open $build_dir/vt_swaps_shift.txt w]
    foreach swap $func_swaps {
        lassign $swap name old now
        lassign [cell_slack $name] setup hold
        if {$setup < $vt_setup_margin_ps || $hold < $vt_hold_floor_ps} {
            swap [$block findInst $name] [[ord::get_db] findMaster $old]
            incr taken_back
        } else {
            puts $handle "$name $old $now"
        }
    }
    close $handle
    puts "vt_recovery: shift session took back $taken_back of [llength $func_swaps] swaps"
}

# --------------------------------------------------------------------------
# Wires and report
# --------------------------------------------------------------------------
set wires_after [wire_count $block]
if {$wires_after ne $wires_before} {
    error "vt_recovery: routed wires changed from $wires_before to $wires_after"
}
set classes {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> suffix]} { dict incr classes $suffix }
}
set summary [open $report_dir/vt_${mode}.txt w]
puts $summary [format "%-36s %10s" mode $mode]
puts $summary [format "%-36s %10.1f ps" "setup margin" $vt_setup_margin_ps]
puts $summary [format "%-36s %10.1f ps" "hold floor" $vt_hold_floor_ps]
puts $summary [format "%-36s %10d" "clock drivers moved to SLVT" [dict size $clock_moves]]
puts $summary [format "%-36s %10d" "clock drivers over target left" $clock_pins_left]
puts $summary [format "%-36s %10d" "drivers moved down for slew" [dict size $slew_moves]]
puts $summary [format "%-36s %10d" "pins over slew target left" $slew_pins_left]
puts $summary [format "%-36s %10d" "cells moved to a lower class" [dict size $lowered]]
puts $summary [format "%-36s %10d" "lower moves taken back for hold" $lowered_back]
puts $summary [format "%-36s %10.1f ps" "worst setup after lower moves" $repaired_setup]
puts $summary [format "%-36s %10d" "cells moved to a higher class" [dict size $swapped]]
puts $summary [format "%-36s %10d" "swaps taken back in this mode" $taken_back]
puts $summary [format "%-36s %10d" "master pairs compared" [dict size $checked]]
puts $summary [format "%-36s %10s" "routed nets, wire entries, shapes" $wires_after]
puts $summary [format "%-36s %10.1f to %.1f ps" "worst setup, slow" $start_setup [worst_slack slow max]]
puts $summary [format "%-36s %10.1f to %.1f ps" "worst hold, fast" $start_hold [worst_slack fast min]]
puts $summary [format "%-36s %10.1f ps" "worst hold, typical" [expr {[worst_slack typical min]}]]
foreach {suffix class} {SL SLVT L LVT R RVT} {
    puts $summary [format "%-36s %10d" "cells $class" [expr {[dict exists $classes $suffix] ? [dict get $classes $suffix] : 0}]]
}
close $summary
refresh_timing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
    > $report_dir/vt_${mode}_paths.txt
report_checks -path_delay min -scenes {typical fast} -group_path_count 5 -digits 1 >> $report_dir/vt_${mode}_paths.txt
report_worst_slack -max
report_worst_slack -min
write_stage_report vt_$mode
