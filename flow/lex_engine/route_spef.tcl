# lex_engine extracted parasitics of the routed database, for the ECO round
# Extraction rewrites every wire of the database in memory in its own order
# and drops the router's patches. The detailed router then reads untouched
# nets as open (checkConnectivity break, runs/12-eco-round.rst), so the
# extraction runs in a session of its own and only its SPEF leaves it.
source [file dirname [info script]]/../lib/platform.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/setup_layout.tcl
source $project_dir/flow/lib/db.tcl
set_thread_count $layout_threads

read_views
read_db $build_dir/route.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
