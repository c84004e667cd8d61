# ==========================================================================
# floorplan.tcl  Outline, macros, keep-out, pins and taps of tnr
# ==========================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

read_physical_libraries
read_timing_libraries
read_verilog $build_dir/synth/$design_top.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Clock gates with a constant enable
# --------------------------------------------------------------------------
# ABC can reduce the enable of an inferred gate to a constant 1 after the
# gate is made. Such a gate is removed and its registers take the clock
# directly, because OpenSTA passes no edge through an ICG whose ENA is held
# at 1 and would leave the registers untimed.
set removed_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [[$inst findITerm ENA] getNet]
    set tie ""
    foreach iterm [$enable getITerms] {
        if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
            set tie [$iterm getInst]
        }
    }
    if {$tie eq ""} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$gated getITerms] {
        $iterm disconnect
        $iterm connect $clock
    }
    odb::dbNet_destroy $gated
    if {[llength [$enable getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $enable
    }
    incr removed_gates
}
puts "Clock gates with a constant enable removed: $removed_gates"

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Scan netlist area
# --------------------------------------------------------------------------
# Flops are counted at the area of their scan twin, because the swap
# comes after the floorplan.
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [cell_area $master]}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set scan_area [expr {$scan_area + [cell_area $master]}]
}
set sizing_area [expr {$sizing_area_um2 eq "" ? $scan_area : $sizing_area_um2}]
set free_area   [expr {$sizing_area * $cell_growth / $target_util}]

# --------------------------------------------------------------------------
# Macro placement by data flow
# --------------------------------------------------------------------------
proc find_macros {pattern master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $pattern ($master_name) matches [llength $found] macros, not $count"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set band_banks [find_macros u_band.u_bank*.u_ram fakeram7_128x64 4]
set pair_banks [find_macros u_pair.u_bank*.u_ram fakeram_256x64 4]
set mesh       [find_macros u_coord.u_mesh.u_ram fakeram_256x64 1]
set table      [find_macros u_gyro.u_table.u_ram fakeram7_128x64 1]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 10} {
    error "floorplan: the netlist holds $macro_count macros, not the ten of the plan"
}
set macro_width [expr {[[[lindex $band_banks 0] getMaster] getWidth] / double($dbu)}]

# Macros fill a cluster row by row, west column first. The west column is
# mirrored so that the pins of both columns face the channel between them.
proc place_cluster {insts x_west y_anchor anchor channel} {
    global dbu core_x0 site_width macro_grid macro_width macro_row_gap
    set x_east [expr {$x_west + $macro_width + $channel}]
    set y $y_anchor
    foreach {west east} $insts {
        set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
        set y_low [expr {$anchor eq "top" ? $y - $height : $y}]
        set y_low [expr {floor($y_low / $macro_grid + 1e-6) * $macro_grid}]
        foreach inst [list $west $east] x [list $x_west $x_east] orient {MY R0} {
            if {$inst eq ""} continue
            set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y_low * $dbu)}]
            $inst setPlacementStatus PLACED
        }
        set y [expr {$anchor eq "top" ? $y_low - $macro_row_gap : $y_low + $height + $macro_row_gap}]
    }
}

proc place_macros {} {
    global core_x0 core_x1 core_y0 core_y1 die_width macro_halo macro_width
    global band_banks pair_banks mesh table band_channel sw_channel band_x band_width
    global feed_pitch feed_vdd_offset feed_margin strap_pitch strap_width pair_channel

    # Pair banks at the north edge of the east half, with the blend column
    # between them and the east pins. Their channel has no rails across the
    # halos, so it is fed only through its own straps: its rows must hold a
    # feed line of each net, VDD at the die centre + 25 um and VSS at + 50
    # um, with the half strap pitch by which a point moves onto its strap,
    # the strap's half width and a margin (run outline-1: the VSS line fell
    # into the east halo, and the drop reached 3.1% on VSS and 3.5% on VDD).
    set centre   [expr {$die_width / 2.0}]
    set vdd_line [expr {$centre + $feed_vdd_offset}]
    set vss_line [expr {$centre + $feed_pitch}]
    set reach    [expr {$strap_pitch / 2.0 + $strap_width / 2.0 + $feed_margin}]
    set pair_channel [expr {$vss_line - $vdd_line + 2 * ($reach + $macro_halo)}]
    set pair_width   [expr {2 * $macro_width + $pair_channel}]
    set pair_x       [expr {$vdd_line - $reach - $macro_halo - $macro_width}]
    if {$pair_x + $pair_width + $macro_halo > $core_x1} {
        error "floorplan: the pair cluster ends beyond the core"
    }
    place_cluster $pair_banks $pair_x $core_y1 top $pair_channel

    # Mesh and gyro table in the south-west corner, by the gyro and APB pins
    place_cluster [concat $mesh $table] $core_x0 $core_y0 bottom $sw_channel

    # Band banks under the reference pins, midway between the west edge and
    # the pair cluster, so that the coordinate generator fits below them
    set band_width [expr {2 * $macro_width + $band_channel}]
    set band_x [expr {($core_x0 + $pair_x - $band_width) / 2.0}]
    place_cluster $band_banks $band_x $core_y1 top $band_channel
}

# Area of a union of rectangles {x0 y0 x1 y1}, by cutting the plane at
# every edge
proc union_area {rects} {
    set xs [lsort -real -unique [concat {*}[lmap r $rects { list [lindex $r 0] [lindex $r 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap r $rects { list [lindex $r 1] [lindex $r 3] }]]]
    set area 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
            foreach r $rects {
                lassign $r rx0 ry0 rx1 ry1
                if {$rx0 <= $x0 && $x1 <= $rx1 && $ry0 <= $y0 && $y1 <= $ry1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The core holds the free area for the cells, the macros with their halos
# and the keep-out. The first pass takes every halo whole. The second
# takes the area that the halos and the keep-out really block inside the
# core of the first pass, where macros sit flush with the core edge.
# With W the die width, H = W / aspect and m the core margin, W solves
# (W - 2m)(W / aspect - 2m) = core area.
set blocked_area 0.0
foreach inst [concat $band_banks $pair_banks $mesh $table] {
    set master [$inst getMaster]
    set blocked_area [expr {$blocked_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) *
                                            ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
}
set blocked_area [expr {$blocked_area + ($keepout_size - $core_margin) ** 2}]
set m $core_margin
foreach pass {estimate measured} {
    set core_area [expr {$free_area + $blocked_area}]
    set a [expr {1.0 / $aspect_ratio}]
    set b [expr {-2.0 * $m * (1.0 + $a)}]
    set c [expr {4.0 * $m * $m - $core_area}]
    set die_width   [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_width  [expr {ceil(($die_width - 2 * $m) / $site_width) * $site_width}]
    set core_height [expr {ceil(($die_width / $aspect_ratio - 2 * $m) / $row_height) * $row_height}]
    set die_width   [expr {$core_width + 2 * $m}]
    set die_height  [expr {$core_height + 2 * $m}]

    initialize_floorplan -site $site_name \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $m $m [expr {$die_width - $m}] [expr {$die_height - $m}]]
    source $platform_dir/openRoad/make_tracks.tcl
    set core_x0 $m
    set core_y0 $m
    set core_x1 [expr {$die_width - $m}]
    set core_y1 [expr {$die_height - $m}]
    place_macros

    set blocked [list [list [expr {$die_width - $keepout_size}] $core_y0 $core_x1 $keepout_size]]
    foreach inst [concat $band_banks $pair_banks $mesh $table] {
        set box [$inst getBBox]
        lappend blocked [list \
            [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}] \
            [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}] \
            [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}] \
            [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]]
    }
    set blocked_area [union_area $blocked]
}
set free_placed [expr {$core_width * $core_height - $blocked_area}]
foreach inst [concat $band_banks $pair_banks $mesh $table] {
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------
set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size]
lassign [lmap value $keepout { expr {round($value * $dbu)} }] ko_x0 ko_y0 ko_x1 ko_y1
odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1
foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer $ko_x0 $ko_y0 $ko_x1 $ko_y1
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# cut_rows leaves rows under a placement blockage, so the rows that reach
# into the keep-out are shortened by hand.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $ko_y1 || [$box xMax] <= $ko_x0} continue
    lassign [$row getOrigin] row_x row_y
    set row_name [$row getName]
    set row_site [$row getSite]
    set row_orient [$row getOrient]
    set row_spacing [$row getSpacing]
    set row_sites [expr {($ko_x0 - $row_x) / $row_spacing}]
    odb::dbRow_destroy $row
    if {$row_sites > 0} {
        odb::dbRow_create $block $row_name $row_site $row_x $row_y $row_orient HORIZONTAL $row_sites $row_spacing
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------------------
set mesh_top [expr {[[[lindex $mesh 0] getBBox] yMax] / double($dbu)}]
set band_x1  [expr {$band_x + $band_width}]
set pin_edge 4.0
set pin_groups [list \
    west  [list pix_in_*] \
          "left:[expr {$mesh_top + $pin_edge}]-[expr {$die_height - $pin_edge}]" \
    east  [list pix_out_* mv_*] \
          "right:[expr {$keepout_size + $pin_edge}]-[expr {$die_height - $pin_edge}]" \
    north [list ref_* fetch_*] \
          "top:$band_x-$band_x1" \
    south [list gyro_* apb_* clk rst_n pclk presetn test_mode scan_en scan_in* scan_out*] \
          "bottom:$pin_edge-[expr {$die_width - $keepout_size - $pin_edge}]"]

set placed_ports {}
foreach {edge patterns region} $pin_groups {
    set ports [get_ports $patterns]
    if {[llength $ports] == 0} {
        error "floorplan: no port matches the $edge pins $patterns"
    }
    lappend placed_ports {*}[lmap port $ports { get_full_name $port }]
    set_io_pin_constraint -pin_names $ports -region $region
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        error "floorplan: port [get_full_name $port] belongs to no edge"
    }
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver

# --------------------------------------------------------------------------
# Report and save
# --------------------------------------------------------------------------
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-28s %10.1f um2" "scan netlist cell area" $scan_area]
puts $report [format "%-28s %10.1f um2" "area sizing the outline" $sizing_area]
puts $report [format "%-28s %10.1f um2" "free area target" $free_area]
puts $report [format "%-28s %10.1f um2" "free area of the outline" $free_placed]
puts $report [format "%-28s %10.1f %%" "planned utilization" [expr {100.0 * $sizing_area * $cell_growth / $free_placed}]]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f x %.3f um" "core" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "%-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-28s %10d" "constant clock gates removed" $removed_gates]
puts $report [format "%-28s %10d" "taps" [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $tap_cell]]]
close $report
puts [read [set file [open $report_dir/floorplan.txt]]][close $file]

write_db $build_dir/floorplan.odb
