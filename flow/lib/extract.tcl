# Parasitics of one stage's routed database, written as SPEF
# A session of its own, because extraction drops the router's patches from the
# database that it reads.

source [file join [file dirname [info script]] common.tcl]

read_views
set stage [env_or EXTRACT_STAGE 5_route]
load_stage $stage
extract_spef $build_dir/$stage.spef
