# Hand-off parasitics and abstract of one level

source [file join [file dirname [info script]] common.tcl]

set stage [env_or HANDOFF_STAGE 6_final]
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
read_views slow
load_stage $stage

# Extraction corners
# The kit's rules hold one extraction model, which sign-off uses at every corner.
# write_spef has no corner of its own, so more models would need a session each.
set rules $platform_dir/rcx_patterns.rules
set handle [open $rules]
set rules_text [read $handle]
close $handle
if {![regexp -line {^DensityRate\s+(\d+)} $rules_text -> models]} {
  fail "no DensityRate line in $rules"
}
if {$models != 1} {
  fail "$rules holds $models extraction models, and this script writes one"
}

# Parasitics
# Detailed wiring is extracted. A database without it, for a development run,
# gets the global router's estimate or else the placement's, and the log says so.
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set wired 1
    break
  }
}
set spef_path $handoff_dir/$design.spef
if {$wired} {
  extract_spef $spef_path
  puts "handoff: parasitics extracted from detailed wiring"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing -spef_file $spef_path
    puts "handoff: parasitics estimated from global routing"
  } else {
    estimate_parasitics -placement -spef_file $spef_path
    puts "handoff: parasitics estimated from placement"
  }
}

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
