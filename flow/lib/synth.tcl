# Synthesis with Yosys: writes 1_synth.v and the cell count reports

yosys -import
source [file join [file dirname [info script]] settings.tcl]
source $flow_root/flow/$block/setup.tcl
file mkdir $build_dir

# Cell libraries as black boxes
set map_libs [corner_libs slow $vt_map_tags]
foreach lib [corner_libs slow $vt_repair_tags] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
if {[info exists synth_macro_libs]} {
  foreach lib $synth_macro_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
  }
}

# Sources and parameters
foreach file $rtl_files {
  read_verilog -defer -sv $file
}
if {[info exists black_box_files]} {
  foreach file $black_box_files {
    read_verilog -sv -lib $file
  }
}
foreach {name value} $rtl_params {
  chparam -set $name $value $design
}
hierarchy -check -top $design
yosys proc

# Kept hierarchy
# A derived module is named $paramod...\NAME or $paramod\NAME\PARAMS.
set module_list [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
foreach module $kept_modules {
  foreach name $module_list {
    if {[regexp [format {^(\$paramod[^\\]*\\)?%s(\\.*)?$} $module] $name]} {
      setattr -mod -set keep_hierarchy 1 $name
    }
  }
}

# Generic synthesis
# Adders stay in ABC's hands rather than the full-adder map, which was slower here.
synth -top $design -flatten -noabc
chformal -remove
delete {t:$print}
opt -purge

# Registers take the names of the signals that they drive, so that timing reports name RTL registers.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops and gates
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_[vt_name $vt_primary]_SS_nldm_220123.lib {*}$dont_use_args
opt

set constraint_file $build_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$vt_primary"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $core_period_ps

# Black boxes stand as plain cells in the netlist
if {[info exists black_box_files]} {
  foreach file $black_box_files {
    foreach {name value} $rtl_params {
      setparam -unset $name t:[file rootname [file tail $file]]
    }
  }
}

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_$vt_primary A Y

# Checks and reports
tee -o $build_dir/synth_check.txt check -assert -mapped
set stat_libs {}
foreach lib [corner_libs slow $vt_repair_tags] {
  lappend stat_libs -liberty $lib
}
tee -o $build_dir/synth_stat.txt stat -top $design {*}$stat_libs
tee -q -o $build_dir/synth_stat.json stat -json -top $design {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
