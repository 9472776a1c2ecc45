# ==============================================================================
# kit.tcl
# Kit views, corners and cell choices
# ==============================================================================

# Sign-off reads the open flow's platform views of the kit, whose technology
# LEF names its via rules and TopMetal1 pitch differently from the kit's own.
# Every view is therefore taken from the platform, and from the kit only
# where the platform has none (the 256x16 SRAM) or is wrong (the SRAMs'
# Liberty, below).
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_root     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

proc kit_view {kind library name} {
  set platform $::kit_platform/$kind/$name
  if {[file exists $platform]} {
    return $platform
  }
  return $::kit_root/$library/$kind/$name
}

set tech_lef [kit_view lef sg13g2_stdcell sg13g2_tech.lef]
set cell_lef [kit_view lef sg13g2_stdcell sg13g2_stdcell.lef]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The SRAMs are characterised at -55 C where the cells use -40 C.
set corners {slow fast typ}
set corner_cells {
  slow  sg13g2_stdcell_slow_1p08V_125C
  fast  sg13g2_stdcell_fast_1p32V_m40C
  typ   sg13g2_stdcell_typ_1p20V_25C
}
set corner_srams {
  slow  slow_1p08V_125C
  fast  fast_1p32V_m55C
  typ   typ_1p20V_25C
}

# ------------------------------------------------------------------------------
# SRAMs of both levels
# ------------------------------------------------------------------------------

set sram_masters {
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x16_c2_bm_bist
}

# The SRAMs' Liberty comes from the kit's own release. The platform's copy
# differs from it in one line, the A_DOUT capacitance limit, which it gives
# as 6.4e-14 in a library whose unit is the pF. The kit gives 0.064 pF, the
# end of the pin's delay tables.
proc liberty_files {corner} {
  global corner_cells corner_srams sram_masters kit_root
  set files [list [kit_view lib sg13g2_stdcell [dict get $corner_cells $corner].lib]]
  foreach master $sram_masters {
    lappend files $kit_root/sg13g2_sram/lib/${master}_[dict get $corner_srams $corner].lib
  }
  return $files
}

proc lef_files {} {
  global tech_lef cell_lef sram_masters
  set files [list $tech_lef $cell_lef]
  foreach master $sram_masters {
    lappend files [kit_view lef sg13g2_sram $master.lef]
  }
  return $files
}

# ------------------------------------------------------------------------------
# Cell choices
# ------------------------------------------------------------------------------

# Clock gates come only from the RTL wrapper, and scan flops only from the
# scan swap after the floorplan, so synthesis maps plain flops.
set dont_use_synthesis {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
  sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate*
}
set dont_use_layout {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
}

set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
