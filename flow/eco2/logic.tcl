# ECO 2 LOGIC
# The dropped count starts again at the edge that loads a STATUS payload:
#   status_load = state_q == EXECUTE (01) & code_q == OK (0) & opcode_q == STATUS (8)
#   bit 0:     d = status_load ? top_rst_n & strobe_q & ~armed_q : d_old
#   bits 1-7:  d = d_old & ~status_load
# d_old is the next state that release 2.1 computes, synchronous reset
# included. Every register is an SDFH, whose QN holds the complement.
set ::eco2_registers {
  s0 u_decoder.state_q[0]$_SDFFE_PP0P_
  s1 u_decoder.state_q[1]$_SDFFE_PP0P_
  c0 u_decoder.code_q[0]$_DFFE_PP_
  c1 u_decoder.code_q[1]$_DFFE_PP_
  c2 u_decoder.code_q[2]$_DFFE_PP_
  o0 u_decoder.opcode_q[0]$_DFFE_PP_
  o1 u_decoder.opcode_q[1]$_DFFE_PP_
  o2 u_decoder.opcode_q[2]$_DFFE_PP_
  o3 u_decoder.opcode_q[3]$_DFFE_PP_
  rst top_rst_n$_DFF_P_
  strobe u_strobe.strobe_q$_DFF_P_
  armed u_sequencer.armed_q$_SDFFE_PP0P_
}
set ::eco2_count {u_strobe.dropped_strobes[%d]$_SDFFE_PP0P_}

# Gates in the order they are placed: name, spare cell kind, output net and
# inputs by pin. An input is a register's QN (~name), a gate's output, or
# d_old of a count bit.
set ::eco2_gates {
  state_opcode nor  {A ~s0 B ~o3}
  state_code   nand {A ~s1 B ~c0}
  code_high    nand {A ~c1 B ~c2}
  opcode_mid   nand {A ~o2 B ~o1}
  opcode_low   nand {A ~o0 B state_opcode}
  upper        nor  {A state_code B code_high}
  lower        nor  {A opcode_mid B opcode_low}
  status_load  and  {A upper B lower}
  status_keep  nand {A upper B lower}
  drop_reset   nor  {A ~rst B ~strobe}
  drop         and  {A drop_reset B ~armed}
  count_1      and  {A d1 B status_keep}
  count_2      and  {A d2 B status_keep}
  count_3      and  {A d3 B status_keep}
  count_4      and  {A d4 B status_keep}
  count_5      and  {A d5 B status_keep}
  count_6      and  {A d6 B status_keep}
  count_7      and  {A d7 B status_keep}
  count_0_n    aoi22 {A1 status_load A2 drop B1 status_keep B2 d0}
  count_0      inv  {A count_0_n}
}

proc eco2_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spares of each kind, by group. A spare is free while every input is
# still on its group's tie.
proc eco2_free_spares {block} {
  set free {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(inv|nand|nor|and|or|aoi22|oai22|xor|buf)\d?$} [$inst getName] -> group kind]} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_low"} {
          set tied 0
        }
      }
    }
    if {$tied} {
      dict lappend free $kind $inst
    }
  }
  return $free
}

# Makes the change on the loaded block and returns a dict: gates (name ->
# spare), nets (the nets whose connections changed), new (the new nets).
proc eco2_apply {block} {
  set sources {}
  foreach {key name} $::eco2_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco2: no register $name"
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      error "eco2: $name drives no net from QN"
    }
    dict set sources ~$key $qn
    dict set points ~$key [eco2_centre [$inst findITerm QN]]
  }
  set flops {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set flop [$block findInst [format $::eco2_count $bit]]
    if {$flop eq "NULL"} {
      error "eco2: no register [format $::eco2_count $bit]"
    }
    set d [$flop findITerm D]
    dict set sources d$bit [$d getNet]
    dict set flops $bit $flop
    foreach iterm [[$d getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set points d$bit [eco2_centre $iterm]
      }
    }
    if {![dict exists $points d$bit]} {
      error "eco2: the D net of [$flop getName] has no driver"
    }
  }

  set free [eco2_free_spares $block]
  set changed {}
  set new {}
  set gates {}
  foreach {name kind inputs} $::eco2_gates {
    # The spare nearest to the middle of what the gate connects to. A count
    # bit's AND, and bit 0's AOI22, go beside the gate that drives the old
    # next state, so that the spare, not that gate, drives the wire to the
    # flop. Placed by all their inputs, they left an INVx1 driving 36 um and
    # bit 4 at +16.7 ps.
    set xs {}
    set ys {}
    foreach {pin source} $inputs {
      if {[regexp {^count_([1-7]|0_n)$} $name] && ![string match d* $source]} {
        continue
      }
      lassign [dict get $points $source] x y
      lappend xs $x
      lappend ys $y
    }
    set target_x [expr {[tcl::mathfunc::round [expr ([join $xs +]) / double([llength $xs])]]}]
    set target_y [expr {[tcl::mathfunc::round [expr ([join $ys +]) / double([llength $ys])]]}]
    set best ""
    set best_distance inf
    foreach spare [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
      set box [$spare getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $target_x) + abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco2: no free spare $kind for $name"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    regexp {^spare_(\d+)_} [$best getName] -> group
    set low [$block findNet spare_${group}_low]
    $low setDoNotTouch 0
    $best setDoNotTouch 0
    lappend changed spare_${group}_low

    foreach {pin source} $inputs {
      set iterm [$best findITerm $pin]
      $iterm disconnect
      $iterm connect [dict get $sources $source]
      lappend changed [[dict get $sources $source] getName]
    }
    set output [odb::dbNet_create $block eco2_$name]
    [$best findITerm Y] connect $output
    lappend new [$output getName]
    dict set sources $name $output
    dict set points $name [eco2_centre [$best findITerm Y]]
    dict set gates $name [$best getName]
    $best setDoNotTouch 1
    $low setDoNotTouch 1
  }

  # The count flops take the new next state.
  for {set bit 0} {$bit < 8} {incr bit} {
    set d [[dict get $flops $bit] findITerm D]
    $d disconnect
    $d connect [dict get $sources count_$bit]
  }
  return [dict create gates $gates nets [lsort -unique [concat $changed $new]] new $new]
}
