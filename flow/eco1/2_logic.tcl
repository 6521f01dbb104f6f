source [file join [file dirname [info script]] eco1.tcl]

read_eco_stage $::eco_dir/1_start.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::eco_dir/2_patch.tcl

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the database"
  }
  return $inst
}

# NEW NETS AND CELLS
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach row [concat $eco_cells $eco_registers] {
  lassign $row name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  odb::dbInst_create $block $master $name
}
foreach row $eco_connections {
  lassign $row inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  $iterm connect [find_net $net_name]
}

# CHANGED REGISTERS
# Each changed register keeps its cell and takes its D pin from the copied
# cone. Its old D net is where the sweep of dead gates starts.
set old_nets {}
foreach row $eco_rewired {
  lassign $row inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# CLOCK
# The new registers hang on the leaf that clocks the strobe unit's bank copy.
set bank_copy [find_inst {u_strobe.active_bank$_SDFFE_PP0P_}]
set leaf [[$bank_copy findITerm CLK] getNet]
foreach row $eco_registers {
  [[find_inst [lindex $row 0]] findITerm CLK] connect $leaf
}
puts "clock: [llength $eco_registers] new registers on [$leaf getName]"

# SCAN
# The new registers join the end of chain 0, between its last flop and the
# buffer ahead of scan_out[0], and take that flop's scan enable.
# Repair may have put buffers between the last flop and the port buffer, so
# the chain is traced back through them.
set port_buffer [find_inst port_scan_out_0]
set chain_end [[$port_buffer findITerm A] getNet]
set net $chain_end
set last_flop ""
while {$last_flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "chain 0 has no driver ahead of port_scan_out_0"
  }
  set master_name [[$driver getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set last_flop $driver
  } elseif {[regexp {^(BUF|HB)} $master_name]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "chain 0 reaches port_scan_out_0 through $master_name"
  }
}
set scan_enable [[$last_flop findITerm SE] getNet]
set scan_net $chain_end
[$port_buffer findITerm A] disconnect
foreach row $eco_registers {
  set flop [find_inst [lindex $row 0]]
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] connect $scan_enable
  set scan_net [[$flop findITerm QN] getNet]
  if {$scan_net eq "NULL"} {
    set scan_net [odb::dbNet_create $block ${::eco_prefix}[$flop getName]_qn]
    [$flop findITerm QN] connect $scan_net
  }
}
[$port_buffer findITerm A] connect $scan_net
puts "scan: chain 0 now ends [lindex [lindex $eco_registers end] 0] -> [$port_buffer getName]"

# PORT NETS
# No new pin may join a port's net ahead of its port buffer.
set on_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match ${::eco_prefix}* [[$iterm getInst] getName]]
        || [lsearch -index 0 $eco_registers [[$iterm getInst] getName]] >= 0} {
      lappend on_ports "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$bterm getName]"
    }
  }
}
if {[llength $on_ports]} {
  error "new pins on port nets: [join $on_ports {, }]"
}

# DEAD GATES
# Cells whose outputs drive nothing are removed, from the old D nets back,
# with the nets that they leave empty.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$driver getMaster] getName]]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  set queue [concat $queue $inputs]
}

# TOUCHED NETS
# Every net of a new cell, and every old D net that is left, is routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ${::eco_prefix}* $name] && [lsearch -index 0 $eco_registers $name] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name $old_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name 1
  }
}
set nets_file [open $::eco_dir/2_logic.nets w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file

# REPORT
set report [open $::eco_dir/2_logic.rpt w]
puts $report "cells added: [expr {[llength $eco_cells] + [llength $eco_registers]}]"
puts $report "registers added: [llength $eco_registers]"
puts $report "registers rewired: [llength $eco_rewired]"
puts $report "cells removed: [llength $removed]"
puts $report "nets touched: [dict size $touched]"
foreach row $removed {
  puts $report "  [join $row { }]"
}
close $report
puts "logic: [expr {[llength $eco_cells] + [llength $eco_registers]}] cells added, [llength $removed] removed"

write_eco_stage 2_logic
