# lex_engine detailed routing
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
source $project_dir/flow/lib/reports.tcl
set_thread_count $layout_threads

read_views
read_db $build_dir/grt.odb
if {![grt::have_routes]} {
  error "detailed route: grt.odb holds no global route"
}

# The router gives up after this many passes; a run that has not converged
# by then is judged by its markers below, not by waiting longer
set route_end_iteration 40
set markers [report_file route drc]
set_routing_layers -signal ${min_layer}-${max_layer}
detailed_route -output_drc $markers -droute_end_iter $route_end_iteration -verbose 1
set violations [detailed_route_num_drvs]
utl::report "Detailed route: $violations violations"

save_stage route
save_layout_image route
if {$violations > 0} {
  error "detailed route: $violations violations left, see $markers"
}
