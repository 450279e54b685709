# Lanai-SLR top level, in ps and fF

# Mode and variants
# SIGNOFF_MODE picks func or shift. TEST_CONTROLS_FREE=1 leaves scan_en, and in shift mode
# also test_mode, without case analysis, so that the flow repairs hold on gated and shift paths.
proc sdc_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [sdc_setting SIGNOFF_MODE func]
set test_controls_free [sdc_setting TEST_CONTROLS_FREE 0]
if {$mode ni {func shift}} {
  error "lanai_slr.sdc: unknown mode $mode"
}

# Clock gate outputs
# After synthesis each generator gate is one ICG cell, found by its instance name in a flat or a
# hierarchical netlist.
proc gate_output {gate} {
  set cells [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *${gate}*]
  if {[llength $cells] == 0} {
    set cells [get_cells -quiet -filter "ref_name =~ ICG*" u_clock_gen/${gate}/*]
  }
  if {[llength $cells] != 1} {
    error "lanai_slr.sdc: expected one clock gate cell for $gate, found [llength $cells]"
  }
  return [get_pins -of_objects $cells -filter "direction == output"]
}

# Clocks
if {$mode eq "func"} {
  create_clock -name core -period 941 [get_ports clk_core]

  # The core gate's output is named as a clock of its own, so that the registers behind
  # the gate are reported apart from the divider counter in front of it.
  create_generated_clock -name core_gated -source [get_ports clk_core] -master_clock core \
    -divide_by 1 [gate_output u_gate_core]

  # Half and quarter are core through the generator's gates, so every divided edge is a core edge.
  create_generated_clock -name half -source [get_ports clk_core] -master_clock core \
    -edges {1 2 5} [gate_output u_gate_half]
  create_generated_clock -name quarter -source [get_ports clk_core] -master_clock core \
    -edges {1 2 9} [gate_output u_gate_quarter]

  create_clock -name ring -period 5000 [get_ports clk_ring]

  set_clock_uncertainty -setup 30 [get_clocks {core core_gated}]
  set_clock_uncertainty -setup 50 [get_clocks half]
  set_clock_uncertainty -setup 90 [get_clocks quarter]
  set_clock_uncertainty -setup 150 [get_clocks ring]
} else {
  # In test mode the generator passes core to every domain and to the ring side.
  create_clock -name scan -period 10000 [get_ports clk_core]

  set_clock_uncertainty -setup 150 [get_clocks scan]
}
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode runs with test mode off, which also selects the ring clock at the ring mux.
  set_case_analysis 0 [get_ports test_mode]
}
if {!$test_controls_free && $mode eq "func"} {
  # Functional mode runs with scan shift off.
  set_case_analysis 0 [get_ports scan_en]
}
if {!$test_controls_free && $mode eq "shift"} {
  # Shift mode holds test mode and scan shift on.
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# In the flow's functional variant scan_en stays free only so that hold is repaired on the
# gated paths. No mode launches a functional-speed edge on it: sign-off holds it at 0 in
# functional mode and times it on the 10 ns scan clock in shift mode.
if {$test_controls_free && $mode eq "func"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Scan data in functional mode
# Scan data moves only in shift mode, which is timed on the 10 ns scan clock. A scan register
# takes its SI input only while its SE pin is high, and functional mode holds scan_en, which
# drives every SE pin, at 0, so no functional edge on a chain reaches a register or a pin that
# is read. The top's chains run from the west pins through the partitions, and in port 0's
# chains on through the top's registers, back to the west pins, which at functional speed
# would read as real paths. Both variants keep
# setup on the hops between registers, which bounds the hops between clocks as the crossing
# check needs, so the flow also repairs the long hops between the partitions and the top's
# registers. The flow's variant keeps hold on them too, so that they are repaired at the
# functional clocks' skew.
if {$mode eq "func"} {
  set scan_inputs [get_pins -quiet -hierarchical {*/SI */scan_in*}]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
  if {!$test_controls_free} {
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
    if {[llength $scan_inputs]} {
      set_false_path -hold -to $scan_inputs
    }
  }
}

# With test_mode free in the flow's shift variant, OpenSTA infers clock gating checks at the
# ring clock mux, where test_mode meets the core clock. Sign-off holds test_mode at 1 in shift
# mode, which leaves no such check, so the flow must not repair them.
if {$test_controls_free && $mode eq "shift"} {
  set ring_mux [get_cells -of_objects [get_pins -of_objects [get_nets clk_ring_root] -filter "direction == output"]]
  set mux_inputs [get_nets -of_objects [get_pins -of_objects $ring_mux -filter "direction == input"]]
  set_disable_inferred_clock_gating $ring_mux
  set_disable_inferred_clock_gating [get_cells -of_objects [get_pins -of_objects $mux_inputs -filter "direction == output"]]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# Shift mode holds the PHY outputs to the common 10 fF.
set phy_load [expr {$mode eq "func" ? 5 : 10}]
set_load $phy_load [get_ports -filter "direction == output" phy_*]
set_load 20 [get_ports -filter "direction == output" fab_*]
set_load 10 [get_ports -filter "direction == output" {arb_* ring_* quarter_phase scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The replay SRAM has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Port budgets
source /opt/signoff/sdc.tcl

proc port_budget {reference delay patterns} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

if {$mode eq "func"} {
  set core_reference [at_mean_arrival core_gated]
  set quarter_reference [at_mean_arrival quarter]
  set ring_reference [at_mean_arrival ring]

  # PHY adapter
  port_budget $core_reference 375 phy_*

  # Fabric crossbar
  port_budget $core_reference 515 fab_*

  # Central arbiter
  port_budget $quarter_reference 1880 arb_*

  # Register ring
  port_budget $ring_reference 2250 {ring_* rst_ring_n}

  # Resets, phase and test pins
  port_budget $core_reference 470 {rst_core_n rst_half_n rst_quarter_n quarter_phase test_mode scan_en scan_in* scan_out*}
} else {
  set scan_reference [at_mean_arrival scan]

  # Every port, half a shift cycle
  port_budget $scan_reference 5000 {phy_* fab_* arb_* ring_* rst_* quarter_phase test_mode scan_en scan_in* scan_out*}
}

# Ring hub crossings
# The ring clock is asynchronous to the block clocks. Every path between ring and quarter ends at
# a synchronizer's first stage or at data held behind a synchronized request or acknowledge.
# Half a quarter cycle without clock latency lets the held data settle a full cycle before the
# signal that qualifies it is used, and leaves each first stage the rest of the cycle to resolve.
if {$mode eq "func"} {
  # Ring to quarter: request, flag acknowledge and the held access, bounded
  set_max_delay -ignore_clock_latency -from [get_clocks ring] -to [get_clocks quarter] 1880
  # Ring to quarter: no hold check between asynchronous clocks
  set_false_path -hold -from [get_clocks ring] -to [get_clocks quarter]

  # Quarter to ring: acknowledge, reset flag, block reset and the held reply, bounded
  set_max_delay -ignore_clock_latency -from [get_clocks quarter] -to [get_clocks ring] 1880
  # Quarter to ring: no hold check between asynchronous clocks
  set_false_path -hold -from [get_clocks quarter] -to [get_clocks ring]

  # Ring with core and half: no functional path either way. The only paths are scan hops,
  # from the ring hub's registers to their neighbours in the chain, and from partition 0's
  # scan_out into the ring hub's registers, which port 0's chains reach before the top's other
  # flops. They carry data only in shift mode, where the ring mux gives the ring side core, so
  # both ways are bounded like the crossings above, with no hold check between asynchronous
  # clocks.
  # Ring to core and half
  set_max_delay -ignore_clock_latency -from [get_clocks ring] -to [get_clocks {core core_gated half}] 1880
  set_false_path -hold -from [get_clocks ring] -to [get_clocks {core core_gated half}]

  # Core to ring, from partition 0's scan_out
  set_max_delay -ignore_clock_latency -from [get_clocks core_gated] -to [get_clocks ring] 1880
  set_false_path -hold -from [get_clocks core_gated] -to [get_clocks ring]
}
