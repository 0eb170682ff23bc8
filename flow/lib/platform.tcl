# ASAP7 views from the installed ORFS platform

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty by corner and threshold flavour
# Corners are the kit's SS (0.63 V, 100 C), TT and FF. The macros have a
# typical view only, so every corner reads the same macro Liberty.
proc cell_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach family {AO INVBUF OA SIMPLE} {
      set date [expr {$family eq "INVBUF" ? "220122" : "211120"}]
      lappend files $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin. The rest follows the platform: the small-drive
# *xp* and *x1p* cells hurt routability, and scan flops and gates come
# only from the scan swap and the RTL wrappers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R \
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

set supply_volts {SS 0.63 TT 0.70 FF 0.77}
# The kit's Liberty has timing groups on output pins, which STA reports at length
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# Wire RC of the estimates, the platform's refitted to this design's extraction
set rc_setup [file join [file dirname [file normalize [info script]]] wire_rc.tcl]
set tracks_setup $platform_dir/openRoad/make_tracks.tcl
