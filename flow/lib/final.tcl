# Final stage: the routed database and its views for GDS and sign-off

source [file join [file dirname [info script]] common.tcl]

read_views
load_stage 5_route
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  fail "the design has no routes"
}
check_layout
write_def $build_dir/6_final.def
write_stage 6_final
report_design_area
