# ==========================================================================
# settings.tcl  Flow settings of tnr, by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and platform
# --------------------------------------------------------------------------
set design_top     tnr
set flow_dir       [file dirname [file normalize [info script]]]
set build_dir      [expr {[info exists ::env(TNR_BUILD)] ? $::env(TNR_BUILD) : "build/tnr"}]
set report_dir     $build_dir/reports
set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set lef_dir        $platform_dir/lef
set thread_count   4

# The first threshold flavour gives the flops, ties and clock buffers.
set vt_flavours    {LVT RVT SLVT}
set vt_suffix      {LVT L RVT R SLVT SL}
set main_vt        [dict get $vt_suffix [lindex $vt_flavours 0]]

# --------------------------------------------------------------------------
# Libraries, slow corner
# --------------------------------------------------------------------------
set stdcell_libs {}
foreach flavour $vt_flavours {
    lappend stdcell_libs \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
set flop_lib       $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavours 0]_SS_nldm_220123.lib

set macro_masters  {fakeram7_128x64 fakeram_256x64}
set macro_libs     {}
set macro_lefs     {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
    lappend macro_lefs $lef_dir/$master.lef
}

set tech_lef       $lef_dir/asap7_tech_1x_201209.lef
set stdcell_lefs   {}
foreach flavour $vt_flavours {
    lappend stdcell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $flavour]_1x_220121a.lef
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
set clock_period_ps  909

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an
# asynchronous set or reset.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
}
set clock_gate_cell  ICGx1_ASAP7_75t_R
set clock_gate_min   4
set tie_high         [list TIEHIx1_ASAP7_75t_$main_vt H]
set tie_low          [list TIELOx1_ASAP7_75t_$main_vt L]
set pass_buffer      [list BUFx2_ASAP7_75t_$main_vt A Y]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set site_name        asap7sc7p5t
set aspect_ratio     1.5
set target_util      0.54

# Growth of the cell area from the scan netlist to the routed block, with
# the tree, hold and repair buffers, measured on run power-4 (7,724.1 to
# 8,233.5 um2), the routed block of release 1.1's netlist. Taps, fill and
# decap are not counted, as in sign-off's cell area. Release 1.0 took
# 1.070 from run clean-1 (8,079.0 to 8,644.5 um2).
set cell_growth      1.066
set core_margin      2.16
set macro_halo       2.0
set keepout_size     24.0

# Macros sit on a 2.16 um grid from the die origin, a multiple of both the
# row height and the M4 track pitch, so that their M4 pins lie on tracks
# and their edges on row boundaries.
set macro_grid       2.16

# Gap between the rows of a macro column. Rows that abut leave the wire
# from the lowest pin of the upper macro no room to keep its M4 spacing to
# the lower macro's edge (run route-2: two M4 spacing markers).
set macro_row_gap    2.16

# Cell area of the scan netlist that sizes the outline, fixed at RTL
# freeze so that later netlists keep the outline: release 1.1's freeze
# (release 1.0's was 8,145.0 um2). Empty: taken from the netlist at every
# run.
set sizing_area_um2  7724.1

# Channels between the two columns of each macro cluster. The pair
# channel's width follows from the feed lattice (below).
set band_channel     20.0
set sw_channel       12.0

# Feed lattice of the chip grid: points 50 um apart for each net, VSS
# through the die centre and VDD 25 um from it in x and y. The pair channel
# holds one line of each net, with this margin beyond the straps.
set feed_pitch       50.0
set feed_vdd_offset  25.0
set feed_margin      0.5

set tap_cell         TAPCELL_ASAP7_75t_$main_vt
set tap_distance     25
set pin_layer_hor    M4
set pin_layer_ver    M5

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set rail_width       0.018
set strap_layers     {M8 M9}
lassign $strap_layers upper_rail_layer strap_layer
set upper_rail_width 0.18
set stack_width      0.24
set strap_pitch      2.7

# Straps of 0.5 um and wider need 0.5 um to the next strap, which leaves
# 0.55 um at this width and pitch.
set strap_width      0.8
# Below the wide-wire class of 0.5 um, whose 0.5 um spacing the ring's
# 0.3 um gap between the nets would break
set ring_width       0.48
set ring_spacing     0.3
set ring_offset      0.6
set supply_pin_layer M9
set macro_pin_layer  M4
set v8_cut_pitch     0.114

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set min_signal_layer M2
set max_signal_layer M7
set keepout_layers   {M1 M2 M3 M4 M5}

# --------------------------------------------------------------------------
# Placement and scan
# --------------------------------------------------------------------------
set sdc_file         constraints/tnr_func.sdc
set place_density    0.62
set scan_chains      12
set lockup_latch     DLLx1_ASAP7_75t_$main_vt
set sync_pattern     {*sync*}

# Port buffers, with the inputs that the functional constraints hold
set port_buffer      BUFx4f_ASAP7_75t_$main_vt
set held_ports       {scan_en test_mode}

# Slew and capacitance margin of the placement repair, in percent. Routed
# wires load the long nets more than the placement estimate: run clean-1
# had scan enable pins at 0.34 ns against the 0.32 ns limit at FF.
set place_slew_margin_pct 20

# Scan twin of each flop master, by Vt suffix
set scan_twins {}
foreach suffix {L R SL} {
    foreach size {1 2 3} {
        dict set scan_twins DFFHQNx${size}_ASAP7_75t_$suffix SDFHx${size}_ASAP7_75t_$suffix
        dict set scan_twins DFFLQNx${size}_ASAP7_75t_$suffix SDFLx${size}_ASAP7_75t_$suffix
    }
}
