# Kit, libraries and stage settings shared by the Yosys and OpenROAD scripts

set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set block $::env(BLOCK)
set build_dir [file normalize [env_or BUILD_DIR $flow_root/build/$block]]
set threads [env_or FLOW_THREADS 4]

# Threshold flavors
# The first flavor gives the flops, the clock gates and the clock buffers. SLVT is
# left out of mapping and offered only to timing repair, which keeps it under a
# quarter of the cells.
set vt_map_tags {L R}
set vt_repair_tags {L R SL}
set vt_primary L
set slvt_cap 0.25

proc vt_name {tag} {
  return [dict get {L LVT R RVT SL SLVT} $tag]
}

proc corner_libs {corner tags} {
  global lib_dir
  set letter [dict get {slow SS fast FF typical TT} $corner]
  set libs {}
  foreach tag $tags {
    set vt [vt_name $tag]
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${letter}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${letter}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${letter}_nldm_220123.lib
  }
  return $libs
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_repair_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# Flops stay on DFFHQNx1 to x3, each of which has an SDFH scan twin. DFFHQx4 and
# the negative-edge and asynchronous flops have none.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

# Cell roles
set tie_high_cell TIEHIx1_ASAP7_75t_$vt_primary
set tie_low_cell TIELOx1_ASAP7_75t_$vt_primary
set clock_gate_cell ICGx2_ASAP7_75t_$vt_primary
set tap_cell TAPCELL_ASAP7_75t_$vt_primary
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Replay SRAM views
# The SRAM has a typical view only, so the slow corner derates its arcs.
set sram_cell fakeram7_256x256
set sram_lef $lef_dir/fakeram7_256x256.lef
set sram_lib $lib_dir/fakeram7_256x256.lib

# Routing layers and estimates
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5
