# ============================================================================
# kit.tcl: ASAP7 views, corners and layers
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

# ---------------------------------------------------------------------------
# Layout views
# ---------------------------------------------------------------------------

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names  {fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs   [lmap name $macro_names { string cat $lef_dir/$name.lef }]

# ---------------------------------------------------------------------------
# Timing views
# ---------------------------------------------------------------------------

# corner letter in the kit's file names
set corner_tag(slow)    SS
set corner_tag(typical) TT
set corner_tag(fast)    FF

set threshold_flavours {LVT RVT SLVT}

proc kit_cell_libs {corner} {
    global lib_dir corner_tag threshold_flavours
    set tag $corner_tag($corner)
    set files {}
    # INVBUF first: its units (ps, fF) govern the session
    foreach vt $threshold_flavours {
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    foreach vt $threshold_flavours {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    return $files
}

# The register files ship a typical view only, read at every corner under a 10% derate.
set macro_libs [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set site          asap7sc7p5t
set site_width    0.054
set row_height    0.270
set tracks_file   $platform_dir/openRoad/make_tracks.tcl
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25
set tie_high      {TIEHIx1_ASAP7_75t_R H}
set tie_low       {TIELOx1_ASAP7_75t_R L}
# fill of every flavour: fill next to a cell takes that cell's implant
set filler_cells  {}
foreach flavour {L R SL} {
    foreach kind {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_cells ${kind}_ASAP7_75t_$flavour
    }
}

# DFFHQx4 has no scan twin. Synthesis gets no scan or clock-gate cells: the
# flow swaps the former in, and the RTL instantiates the latter. Layout may
# size both.
set synth_dont_use_cells  {DFFHQx4_ASAP7_75t_* SDF* ICG*}
set dont_use_cells        {DFFHQx4_ASAP7_75t_*}

# scan twins of the synthesized flops
set scan_twin(DFFHQNx1) SDFHx1
set scan_twin(DFFHQNx2) SDFHx2
set scan_twin(DFFHQNx3) SDFHx3

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------

set rc_file       $platform_dir/setRC.tcl
set rcx_rules     $platform_dir/rcx_patterns.rules
