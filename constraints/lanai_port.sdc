# Port partition lanai_port, in ps and fF

# Mode and variants
# SIGNOFF_MODE picks func or shift. TEST_CONTROLS_FREE=1 leaves scan_en, and in shift mode
# test_mode, without case analysis, so that the flow repairs hold on gated and shift paths.
# PORT_DRIVERS=0 drops the input drivers, for writing the partition's timing views.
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
set port_drivers [sdc_setting PORT_DRIVERS 1]
if {$mode ni {func shift}} {
  error "lanai_port.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  create_clock -name core -period 941 [get_ports clk_core]

  # Half and quarter are core through the top's clock gates, so each rises with a core
  # rising edge and falls with the next core falling edge. They enter on pins of their
  # own, with no path from clk_core inside the partition, so they are clocks on those
  # pins with that waveform rather than clocks generated from clk_core.
  create_clock -name half -period 1882 -waveform {0 470.5} [get_ports clk_half]
  create_clock -name quarter -period 3764 -waveform {0 470.5} [get_ports clk_quarter]

  set_clock_uncertainty -setup 30 [get_clocks core]
  set_clock_uncertainty -setup 50 [get_clocks half]
  set_clock_uncertainty -setup 90 [get_clocks quarter]
} else {
  # In test mode the generator passes core to all three pins, so one shift clock drives them.
  create_clock -name scan -period 10000 [get_ports {clk_core clk_half clk_quarter}]

  set_clock_uncertainty -setup 150 [get_clocks scan]
}
set_clock_uncertainty -hold 8 [all_clocks]
if {$mode eq "func"} {
  # Core, half and quarter reach the three clock pins through separate trees from the
  # top's three clock gates, so one pin can be clocked ahead of another by what the top
  # leaves unmatched, and the 5% derates apply to each tree apart from the others. At the
  # slow corner, flat across both levels, a core register's clock met a half register's
  # 70 ps closer than this partition alone showed (run 31 top on run 29's partition, hold
  # -72.8 ps from u_tx pack.stage_data to rp_wdata). Paths between core and the divided
  # clocks keep 30 ps more hold in hand, which the top's tree spends on its mismatch.
  set_clock_uncertainty -hold 38 -from [get_clocks core] -to [get_clocks {half quarter}]
  set_clock_uncertainty -hold 38 -from [get_clocks {half quarter}] -to [get_clocks core]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
if {$mode eq "func"} {
  # Functional mode runs with test mode off; it is a static pin, so the flow holds it too.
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
# is read. Sign-off's variant keeps setup on the hops between registers, which bounds the
# hops between core, half and quarter as the crossing check needs. The flow's variant cuts
# setup on them and keeps hold, so that they are also repaired at the functional clocks' skew.
if {$mode eq "func"} {
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
  if {$test_controls_free} {
    if {[llength $scan_inputs]} {
      set_false_path -setup -to $scan_inputs
    }
  } else {
    set_false_path -hold -from [get_ports scan_in*]
    set_false_path -hold -to [get_ports scan_out*]
    if {[llength $scan_inputs]} {
      set_false_path -hold -to $scan_inputs
    }
  }
}

# Drivers and loads
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# Shift mode holds the PHY outputs to the common 10 fF.
set phy_load [expr {$mode eq "func" ? 5 : 10}]
set_load $phy_load [get_ports -filter "direction == output" phy_*]
set_load 20 [get_ports -filter "direction == output" {fab_* rp_*}]
set_load 25 [get_ports -filter "direction == output" arb_*]
set_load 10 [get_ports -filter "direction == output" {reg_* scan_out*}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Each budget is the top's at its pin plus the top's buffer and wire to the partition edge.
source /opt/signoff/sdc.tcl

proc port_budget {reference delay patterns {min_delay 0}} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min $min_delay $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

if {$mode eq "func"} {
  set core_reference [at_mean_arrival core]
  set half_reference [at_mean_arrival half]
  set quarter_reference [at_mean_arrival quarter]

  # PHY adapter
  port_budget $core_reference 420 phy_*

  # Fabric crossbar
  port_budget $core_reference 595 fab_*

  # Central arbiter
  port_budget $quarter_reference 2330 arb_*

  # Register chain
  port_budget $quarter_reference 2450 reg_*

  # Replay SRAMs
  port_budget $half_reference 300 {rp_addr* rp_ce* rp_we* rp_wdata*}
  # Read data leaves the SRAM no sooner than its clock to output less the 10% derate of a
  # typical-only view (196 ps) and the 100 ps of skew allowed against the partition.
  port_budget $half_reference 410 rp_rdata* 90

  # Resets, from the top's reset registers
  port_budget $core_reference 320 rst_*

  # Test pins
  port_budget $core_reference 470 {test_mode scan_en scan_in* scan_out*}
} else {
  set scan_reference [at_mean_arrival scan]

  # Every port, half a shift cycle
  port_budget $scan_reference 5450 {phy_* fab_* arb_* reg_* rp_* rst_* test_mode scan_en scan_in* scan_out*}

  # Read data leaves the SRAM no sooner than its clock to output in shift mode too, since the
  # scan clock reaches the SRAMs through the same half-rate tree at the top: 196 ps less the
  # 100 ps of skew allowed against the partition, as in functional mode. The scan reference
  # is the mean over all the partition's registers, which the registers behind clk_half
  # follow by about 70 ps (run 29), so the bound taken from functional mode is the lower one.
  # Run 29's sign-off read -80.6 ps of shift-mode hold here with a bound of 0.
  port_budget $scan_reference 5450 rp_rdata* 90
}
