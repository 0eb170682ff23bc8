# Parasitics of the routed wires for every loaded corner
# extract_parasitics alone left the timer on ideal wires (WNS +143.7 ps where
# signoff measured -23.0 ps, run 08); its SPEF, read back, gave signoff's
# figure to the picosecond. So the extraction goes through a SPEF, read once
# for each corner, or once where the session defines none.
proc annotate_extracted {spef corners} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![llength $corners]} {
    read_spef $spef
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
