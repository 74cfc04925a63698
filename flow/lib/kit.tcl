# ASAP7 kit settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Technology and cell views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Name the threshold flavours by their cell suffix. LVT comes first, since synthesis maps to the first
# flavour and the flip-flops and clock buffers take it. RVT is read only for the clock gate that the
# RTL instantiates.
set vt_flavours {L SL}
set vt_flavour_names {L LVT SL SLVT R RVT}

# Collect the Liberty files of one kit corner (SS, TT or FF)
proc kit_liberty_files {corner flavours} {
  global lib_dir vt_flavour_names
  set files {}
  foreach flavour $flavours {
    set vt [dict get $vt_flavour_names $flavour]
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Read the RVT sequential library for the RTL's clock gate
proc kit_clock_gate_liberty {corner} {
  global lib_dir
  return $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}

proc kit_cell_lefs {flavours} {
  global lef_dir
  set files {}
  foreach flavour [concat $flavours R] {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

# Corners of the flow: the slow one for setup and the fast one for hold
set corner_names {slow fast}
set kit_corner {slow SS fast FF}

# Keep the smallest cells out for routability. DFFHQx4 has no scan twin, and the scan and clock-gate
# cells are placed by the flow and the RTL only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R}
set synthesis_dont_use {SDF* ICG* DFFASRHQN*}

# Clock tree cells
# The tree's buffers and the clock gates are taken in SLVT. At SS with a 40 ps input slew, a BUFx12f into
# 30 fF takes 30.0 ps in SLVT against 36.8 ps in LVT, and the RTL's ICGx2 clock gate into 15 fF rises
# 44 ps after its clock in SLVT against 67 ps in RVT. The delay buffers that pad and balance the branches
# stay LVT.
set clock_flavour SL

# Tie cells
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}

# Scan twins of the plain flip-flops
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Taps and well rule
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
