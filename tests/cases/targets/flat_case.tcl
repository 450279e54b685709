# Two-level test design for the flat clock and timing scripts
# usage: tclsh flat_case.tcl FOLDER good|late
# Writes lanai_slr.v, lanai_port.v and SS, TT and FF parasitics of each level. The
# partition is placed twice, with a core, a half and a quarter register that cross into
# each other, and the top adds a replay SRAM on half. In the late variant the top's
# core branch to port 1 carries 40 kohm and 20 fF, about 800 ps more insertion there.

lassign $argv folder variant
if {$variant ni {good late}} {
  puts stderr "usage: tclsh flat_case.tcl FOLDER good|late"
  exit 2
}
file mkdir $folder/top $folder/port

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

write_file $folder/lanai_port.v {module lanai_port (clk_core, clk_half, clk_quarter, d_in, d_out);
  input clk_core;
  input clk_half;
  input clk_quarter;
  input d_in;
  output d_out;
  wire core_leaf, half_leaf, quarter_leaf, a_n, b_n, c_n, e_n, g_n, d_d;
  BUFx2_ASAP7_75t_L clock_core_buf (.A(clk_core), .Y(core_leaf));
  BUFx2_ASAP7_75t_L clock_half_buf (.A(clk_half), .Y(half_leaf));
  BUFx2_ASAP7_75t_L clock_quarter_buf (.A(clk_quarter), .Y(quarter_leaf));
  DFFHQNx1_ASAP7_75t_L a_reg (.CLK(core_leaf), .D(d_in), .QN(a_n));
  DFFHQNx1_ASAP7_75t_L b_reg (.CLK(half_leaf), .D(a_n), .QN(b_n));
  DFFHQNx1_ASAP7_75t_L c_reg (.CLK(quarter_leaf), .D(b_n), .QN(c_n));
  DFFHQNx1_ASAP7_75t_L e_reg (.CLK(quarter_leaf), .D(a_n), .QN(e_n));
  DFFHQNx1_ASAP7_75t_L g_reg (.CLK(core_leaf), .D(b_n), .QN(g_n));
  AND3x1_ASAP7_75t_L d_and (.A(c_n), .B(e_n), .C(g_n), .Y(d_d));
  DFFHQNx1_ASAP7_75t_L d_reg (.CLK(core_leaf), .D(d_d), .QN(d_out));
endmodule
}

write_file $folder/lanai_slr.v {module lanai_slr (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;
  wire one, zero, clk_core_gated, clk_half, clk_quarter, count0_n, count1_n, count1_d, quarter_enable;
  wire core_0, core_1, half_0, half_1, quarter_0, quarter_1, half_ram;
  wire chain_0, chain_1, chain_2;
  TIEHIx1_ASAP7_75t_L \u_clock_gen.tie_high  (.H(one));
  TIELOx1_ASAP7_75t_L \u_clock_gen.tie_low  (.L(zero));
  ICGx2_ASAP7_75t_L \u_clock_gen.u_gate_core.gate  (.CLK(clk_core), .ENA(one), .SE(zero), .GCLK(clk_core_gated));
  ICGx2_ASAP7_75t_L \u_clock_gen.u_gate_half.gate  (.CLK(clk_core), .ENA(count0_n), .SE(zero), .GCLK(clk_half));
  ICGx2_ASAP7_75t_L \u_clock_gen.u_gate_quarter.gate  (.CLK(clk_core), .ENA(quarter_enable), .SE(zero), .GCLK(clk_quarter));
  DFFHQNx1_ASAP7_75t_L \u_clock_gen.count_reg[0]  (.CLK(clk_core_gated), .D(count0_n), .QN(count0_n));
  XOR2xp5_ASAP7_75t_L \u_clock_gen.count_xor  (.A(count0_n), .B(count1_n), .Y(count1_d));
  DFFHQNx1_ASAP7_75t_L \u_clock_gen.count_reg[1]  (.CLK(clk_core_gated), .D(count1_d), .QN(count1_n));
  AND2x2_ASAP7_75t_L \u_clock_gen.quarter_and  (.A(count0_n), .B(count1_n), .Y(quarter_enable));
  BUFx4_ASAP7_75t_L trunk_core_0 (.A(clk_core_gated), .Y(core_0));
  BUFx4_ASAP7_75t_L trunk_core_1 (.A(clk_core_gated), .Y(core_1));
  BUFx4_ASAP7_75t_L trunk_half_0 (.A(clk_half), .Y(half_0));
  BUFx4_ASAP7_75t_L trunk_half_1 (.A(clk_half), .Y(half_1));
  BUFx4_ASAP7_75t_L trunk_half_ram (.A(clk_half), .Y(half_ram));
  BUFx4_ASAP7_75t_L trunk_quarter_0 (.A(clk_quarter), .Y(quarter_0));
  BUFx4_ASAP7_75t_L trunk_quarter_1 (.A(clk_quarter), .Y(quarter_1));
  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clk_core_gated), .D(data_in), .QN(chain_0));
  lanai_port \g_port[0].u_port  (.clk_core(core_0), .clk_half(half_0), .clk_quarter(quarter_0), .d_in(chain_0), .d_out(chain_1));
  lanai_port \g_port[1].u_port  (.clk_core(core_1), .clk_half(half_1), .clk_quarter(quarter_1), .d_in(chain_1), .d_out(chain_2));
  fakeram7_256x256 \g_port[0].u_ram0.u_ram  (.clk(half_ram), .ce_in(chain_1), .we_in(zero));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clk_core_gated), .D(chain_2), .QN(data_out));
endmodule
}

# Parasitics, alike at every corner
# Every net gets a star from its driver: 20 ohm to a middle node of 1 fF, 20 ohm on to each load.
set outputs {Y QN GCLK H L d_out data_out}
proc spef_name {name} {
  return [string map {[ \\[ ] \\] . \\.} $name]
}

proc spef_text {design netlist ports heavy} {
  global outputs
  set text "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$design\"\n*DATE \"0\"\n*VENDOR \"none\"\n"
  append text "*PROGRAM \"flat_case.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"NETLIST_TYPE_VERILOG\"\n"
  append text "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n"
  append text "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n*PORTS\n"
  foreach {port direction} $ports {
    append text "$port $direction\n"
  }
  # Pins of each net from the instance lines
  set nets {}
  foreach {match cell name pins} [regexp -all -inline {\n\s+(\w+)\s+(\\\S+|\w+)\s+\(([^;]*)\);} $netlist] {
    set name [string trimleft $name \\]
    foreach {match pin net} [regexp -all -inline {\.(\w+)\((\w+)\)} $pins] {
      set node "[spef_name $name]:$pin"
      set direction [expr {$pin in $outputs ? "O" : "I"}]
      dict lappend nets $net [list *I $node $direction]
    }
  }
  foreach {port direction} $ports {
    if {[dict exists $nets $port]} {
      dict set nets $port [linsert [dict get $nets $port] 0 [list *P $port $direction]]
    }
  }
  dict for {net pins} $nets {
    lassign [expr {[dict exists $heavy $net] ? [dict get $heavy $net] : {20 1.0}}] ohms farads
    set driver {}
    foreach pin $pins {
      lassign $pin kind node direction
      if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
        set driver $pin
        break
      }
    }
    append text "\n*D_NET $net $farads\n*CONN\n"
    foreach pin $pins {
      append text "[join $pin]\n"
    }
    append text "*CAP\n1 $net:1 $farads\n*RES\n"
    set count 0
    foreach pin $pins {
      set resistance [expr {$pin eq $driver ? $ohms : 20}]
      append text "[incr count] [lindex $pin 1] $net:1 $resistance\n"
    }
    append text "*END\n"
  }
  return $text
}

set read [open $folder/lanai_port.v]
set port_netlist [read $read]
close $read
set read [open $folder/lanai_slr.v]
set top_netlist [read $read]
close $read
set heavy {chain_0 {6000 5.0}}
if {$variant eq "late"} {
  dict set heavy core_1 {40000 20.0}
}
set port_spef [spef_text lanai_port $port_netlist {clk_core I clk_half I clk_quarter I d_in I d_out O} {}]
set top_spef [spef_text lanai_slr $top_netlist {clk_core I data_in I data_out O} $heavy]
foreach corner {SS TT FF} {
  write_file $folder/port/$corner.spef $port_spef
  write_file $folder/top/$corner.spef $top_spef
}
