# lex_engine fill and final views
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/supply.tcl
source $project_dir/flow/lib/reports.tcl
source $project_dir/flow/lib/tree.tcl
source $project_dir/flow/lib/extract.tcl
set_thread_count $layout_threads

read_views
read_timing_libs $timing_corner $timing_vts
# From the ECO round's database, or from the routed one with LEX_ECO=0
set source_stage [expr {[info exists ::env(LEX_ECO)] && $::env(LEX_ECO) eq "0" ? "route" : "eco"}]
read_db $build_dir/$source_stage.odb

# Fill every free site, then give the fill its domain's supplies
# The filler needs fill of each threshold flavour that the rows hold.
set fill_cells {}
foreach master $fill_masters {
  foreach vt {R L SL} {
    lappend fill_cells [regsub {_R$} $master _$vt]
  }
}
filler_placement -prefix $fill_prefix $fill_cells
check_placement -verbose
connect_supplies
check_supplies

# The database and the DEF are written before extraction, which drops the
# router's patches
save_stage final
write_def $build_dir/final.def
save_layout_image final

read_mode_built $timing_mode
annotate_extracted $build_dir/final.spef {}
report_stage_timing final
report_design_figures final
