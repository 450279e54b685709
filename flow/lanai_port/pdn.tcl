# Port partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M6

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  add_pdn_stripe -grid core -layer $layer {*}$options
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
