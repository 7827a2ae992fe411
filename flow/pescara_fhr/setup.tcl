# ============================================================================
# setup.tcl
# pescara_fhr design, kit and stage settings
# ============================================================================

# ============================================================================
# Design
# ============================================================================

set design_name  pescara_fhr
set rtl_files    [lsort [glob rtl/*.sv]]
set sdc_modes    {func constraints/func.sdc shift constraints/shift.sdc}

# units counted apart in synthesis, the rest belongs to the top level
set unit_modules {
    adc_capture sample_fifo apb_slave host_access frame_ctrl
    polyphase_filter fft512 detector matcher combiner viterbi stream_out
}

# ============================================================================
# Kit
# ============================================================================

set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

# the technology and cell LEFs that sign-off reads
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef

set macro_cells {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs [lmap cell $macro_cells { string cat $kit_dir/sg13g2_sram/lef/$cell.lef }]

# corner     cells               macros
set corners {
    slow     slow_1p08V_125C     slow_1p08V_125C
    typ      typ_1p20V_25C       typ_1p20V_25C
    fast     fast_1p32V_m40C     fast_1p32V_m55C
}

# Cells are timed with the platform's Liberty, which the sign-off reads.
# The kit's newer release gives each input pin a capacitance range, which
# OpenSTA takes at its top for late paths and its bottom for early ones;
# on eco-6's routes that read setup 0.197 ns and shift hold 0.036 ns
# worse than the sign-off (runs/eco-7.rst).
proc liberty_files {corner} {
    foreach {name cell_suffix macro_suffix} $::corners {
        if {$name ne $corner} continue
        set files [list $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
        foreach cell $::macro_cells {
            lappend files $::kit_dir/sg13g2_sram/lib/${cell}_$macro_suffix.lib
        }
        return $files
    }
    error "unknown corner $corner"
}

# corners loaded in the OpenROAD stages, the first one reported
set flow_corners {slow fast}

# ============================================================================
# Synthesis
# ============================================================================

set clock_period_ps 8333

# register banks outside the gated branches get load-enable gates
set clock_gated_modules {host_access apb_slave stream_out sample_fifo frame_ctrl adc_capture}
set clock_gate_cell     sg13g2_slgcp_1
set clock_gate_min_bits 4

set flop_cell     sg13g2_dfrbpq_1
set scan_cell     sg13g2_sdfrbpq_1
set tie_high      {sg13g2_tiehi L_HI}
set tie_low       {sg13g2_tielo L_LO}

# flops other than flop_cell, latches, clock gates and delay cells stay out of mapping
set dont_use_cells {
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
}

# ============================================================================
# Floorplan
# ============================================================================

# Outline frozen at RTL freeze: a 3:2 core at 52% starting utilization
# on the synthesized cells of that netlist. It is held fixed, so that a
# later change of the netlist does not move the macros or the pins.
set die_width         2515.20
set die_height        1685.88
set core_margin_x     10.08         ;# die edge to core edge, room for the pins
set core_margin_y     11.34         ;# three rows, so that the rows start on the core edge

set site_name         CoreSite
set pin_layer_hor     Metal3
set pin_layer_ver     Metal2
set macro_halo        10.0
set channel_width     40.0

# ============================================================================
# Placement
# ============================================================================

set place_density     0.60

# wire resistance and capacitance against nominal at the slow and fast corners
set rc_corner_factors {
    slow        1.11
    fast        0.89
}

# Estimate from placement, per micron of Steiner wire at the slow corner.
# The platform's signal values (2.07 ohm/um, 0.173 fF/um) read setup 0.12 ns
# better than the flow's extraction at the median endpoint and 0.41 ns at
# the 90th percentile, on route-9's final database; the values below read
# 0.08 ns worse at the median and 0.02 ns better at the 90th (runs/route-11.rst).
# The repairs at placement and on the clock tree then see the long matcher
# and SRAM output nets as the routes make them.
# ohm/um  fF/um
set estimate_wire_rc {0.44 0.24}

# Clock wires, per micron at the slow corner. Release 1.1's final database,
# timed on this estimate, put its clock sinks within -0.064 to +0.042 ns
# (5th to 95th percentile) of its own slow extraction. The platform's clock
# values (2.49 ohm/um, 0.145 fF/um) made the long trunk nets 0.2 ns slow and
# the short leaves fast, so branches balanced on them spread by 0.2 ns once
# routed. Resistance and capacitance are both scaled to the other corners.
# ohm/um  fF/um
set estimate_clock_rc {0.70 0.24}
set signal_layers     {Metal2 Metal5}
set clock_layers      {Metal2 Metal5}
set top_signal_layer  Metal5
set top_supply_layer  TopMetal1

# ============================================================================
# Threads
# ============================================================================

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
