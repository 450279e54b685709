# Top level power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains Core -pins M7

proc strap_options {strap} {
  set options {}
  dict for {key value} $strap {
    lappend options -$key $value
  }
  return $options
}

# Rails and straps of the cell rows
# M6 straps stand 2.7 um apart, so that the 3 um strip under the partitions and the
# 4 um strip at the north edge each get a pair that joins their rails to M7.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}[strap_options $strap_m5]
add_pdn_stripe -grid core -layer M6 {*}[strap_options $strap_m6]
add_pdn_stripe -grid core -layer M7 {*}[strap_options $strap_m7]

# The vias between M6 and M7 take a wider cut pitch, which the rule deck's V6 spacing needs.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions: M7 straps join their M6 supply pins
define_pdn_grid -name partitions -voltage_domains Core -macro -cells lanai_port
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name srams -voltage_domains Core -macro -cells $sram_cell \
  -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe -grid srams -layer M5 {*}[strap_options $strap_m5_sram]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
