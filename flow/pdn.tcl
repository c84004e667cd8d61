# ==========================================================================
# pdn.tcl  Power grid of tnr
# ==========================================================================

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/common.tcl
set_thread_count $thread_count

read_db $build_dir/floorplan.odb

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_ring -grid core -layers $strap_layers -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer $strap_layer -width $stack_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -spacing [expr {$strap_pitch / 2 - $stack_width}] \
    -extend_to_core_ring

add_pdn_connect -grid core -layers {M1 M2}
# One cut a level keeps a stack to about one track on M3 to M7, and leaves
# no V6 cut pair to break the deck's spacing.
add_pdn_connect -grid core -layers [list M2 $strap_layer] -max_columns 1

# Cut arrays on V8 break the deck's spacing at the default pitch.
add_pdn_connect -grid core -layers $strap_layers -cut_pitch $v8_cut_pitch

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------
# The fakeram supply pins are M4 rows over the whole macro. The M9 straps
# that cross a macro drop a via stack onto each of them.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers [list $macro_pin_layer $strap_layer] -max_columns 1

pdngen

# --------------------------------------------------------------------------
# M8 rails and wide M9 straps
# --------------------------------------------------------------------------
# Each M2 rail is repeated on M8 straight above it, where it meets the M8
# pad of every stack on the rail, so that the rows carry current between
# the M9 straps and no M8 shape of one net lies over a rail of the other.
# The copies are drawn here, since pdngen drops any stack from M2 to M9
# that meets an M8 stripe and would join parallel rails by vias all along.
#
# pdngen sizes the V6 and V7 pads of a stack to the strap, so it draws
# the M9 straps at the stack width and they are widened here on M9 alone.
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rail_layer [$tech findLayer M2]
set upper_layer [$tech findLayer $upper_rail_layer]
set top_layer [$tech findLayer $strap_layer]
set cut_layer [$tech findLayer V8]
set rail_half [expr {round($upper_rail_width * $dbu / 2)}]
set strap_half [expr {round($strap_width * $dbu / 2)}]

# V8 arrays
# A copy meets a strap of its net through the single V8 cut of the stack
# there. Two arrays of three cuts at the deck's pitch flank that cut.
set cut_size [$cut_layer getWidth]
set cut_pitch [expr {round($v8_cut_pitch * $dbu)}]
set array_offset [expr {2 * $cut_pitch}]
set array_half [expr {$array_offset + $cut_pitch + $cut_size / 2}]
set params [odb::dbViaParams]
$params setBottomLayer $upper_layer
$params setCutLayer $cut_layer
$params setTopLayer $top_layer
$params setXCutSize $cut_size
$params setYCutSize $cut_size
$params setXCutSpacing [expr {$cut_pitch - $cut_size}]
$params setYCutSpacing [expr {$cut_pitch - $cut_size}]
$params setYTopEnclosure [expr {$cut_size / 2}]
$params setNumCutRows 1
$params setNumCutCols 3
set rail_via [odb::dbVia_create $block rail_strap_v8]
$rail_via setViaParams $params

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]

    # Rails and straps from pdngen
    set rails {}
    set straps {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape getTechLayer] == $rail_layer} {
                lappend rails $box
            } elseif {[$shape getTechLayer] == $top_layer && [$shape getWireShapeType] eq "STRIPE"} {
                lappend straps $box
            }
        }
    }

    # Macro supply pins get the same copies. A stack's M8 pad at the end of
    # a pin stands 18 nm past it, which left edges shorter than the deck's
    # 40 nm on M8 (run clean-3, M8.L.1), so the copies run past the pin.
    set pin_copy_overhang [expr {round(0.1 * $dbu)}]
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] eq $macro_pin_layer} {
                lappend rails [list [expr {[$rect xMin] - $pin_copy_overhang}] [$rect yMin] \
                                   [expr {[$rect xMax] + $pin_copy_overhang}] [$rect yMax]]
            }
        }
    }

    # Copies and wide straps
    set added_wire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        odb::dbSBox_create $added_wire $upper_layer $x0 [expr {$y - $rail_half}] \
            $x1 [expr {$y + $rail_half}] STRIPE
    }
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        odb::dbSBox_create $added_wire $top_layer [expr {$x - $strap_half}] $y0 \
            [expr {$x + $strap_half}] $y1 STRIPE
    }

    # Arrays at every crossing of a copy and a strap
    set arrays 0
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            set x [expr {($sx0 + $sx1) / 2}]
            if {$x - $array_half < $x0 || $x + $array_half > $x1 || $y < $sy0 || $y > $sy1} {
                continue
            }
            foreach side {-1 1} {
                odb::dbSBox_create $added_wire $rail_via [expr {$x + $side * $array_offset}] $y STRIPE
            }
            incr arrays 2
        }
    }

    # Supply pins as wide as their straps, so that the abstract shows the
    # metal that a chip via can land on
    set stack_dbu [expr {round($stack_width * $dbu)}]
    set widened 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set boxes [lmap box [$bpin getBoxes] {
                list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set wide_pin [odb::dbBPin_create $bterm]
            foreach box $boxes {
                lassign $box layer x0 y0 x1 y1
                if {$layer == $top_layer && $x1 - $x0 == $stack_dbu} {
                    set x [expr {($x0 + $x1) / 2}]
                    set x0 [expr {$x - $strap_half}]
                    set x1 [expr {$x + $strap_half}]
                    incr widened
                }
                odb::dbBox_create $wide_pin $layer $x0 $y0 $x1 $y1
            }
            $wide_pin setPlacementStatus $status
        }
    }

    puts [format "%-32s %d" "$upper_rail_layer rails of $net_name" [llength $rails]]
    puts [format "%-32s %d" "$strap_layer pins of $net_name widened" $widened]
    puts [format "%-32s %d" "$strap_layer straps of $net_name" [llength $straps]]
    puts [format "%-32s %d" "V8 arrays of $net_name" $arrays]
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/pdn.odb
