# Scan flops in place of the mapped flops
# Synthesis maps every register to DFFHQNx1 to x3, and each becomes the SDFH of the
# same drive and flavor, with SE on scan_en. SI stays open until the chains are
# stitched by location after global placement.

set block_db [ord::get_db_block]
set scan_enable_net [[$block_db findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block_db scan_en]
  [$block_db findBTerm scan_en] connect $scan_enable_net
}

set swapped 0
foreach inst [$block_db getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      fail "[$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block_db $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
if {$swapped == 0} {
  fail "no flop was swapped for a scan flop"
}
puts "scan: $swapped flops swapped for SDFH"
