# ============================================================================
# kit.tcl : ASAP7 files, cell choices and layer settings
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# LVT comes first, so flops, ties and clock buffers are LVT.
set vt_tags      {L R SL}
set vt_names     {LVT RVT SLVT}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach tag $vt_tags {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_lef     $platform_dir/lef/fakeram_256x64.lef
set sram_lib     $lib_dir/fakeram_256x64.lib
set sram_master  fakeram_256x64

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

set corner_codes {slow SS typical TT fast FF}

proc kit_liberty {corner} {
    global lib_dir vt_names corner_codes sram_lib
    set code [dict get $corner_codes $corner]
    set files {}
    foreach vt $vt_names {
        lappend files \
            $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    }
    # The SRAM has a typical view only, so it stands in every corner.
    lappend files $sram_lib
    return $files
}

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# DFFHQx4 has no scan twin, and SDF and ICG cells are placed by the flow only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set flop_lib       $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set latch_map      $platform_dir/yoSys/cells_latch_L.v
set tie_high       {TIEHIx1_ASAP7_75t_L H}
set tie_low        {TIELOx1_ASAP7_75t_L L}
set buffer_cell    {BUFx2_ASAP7_75t_L A Y}
set tap_cell       TAPCELL_ASAP7_75t_L
set site_name      asap7sc7p5t
set row_height     0.270
set site_width     0.054
set port_driver    BUFx4_ASAP7_75t_L
