source [file join [file dirname [info script]] eco1.tcl]

# Writes one netlist in a flat table for the patch script: either the
# start database (ECO1_DUMP_DB) or the patched netlist (ECO1_DUMP_VERILOG).
if {[info exists ::env(ECO1_DUMP_DB)]} {
  read_corner_libraries
  read_db $::env(ECO1_DUMP_DB)
} else {
  read_corner_libraries
  read_verilog $::env(ECO1_DUMP_VERILOG)
  link_design palila_ttd
}
set block [ord::get_db_block]
set table [open $::env(ECO1_DUMP_TABLE) w]

# CELLS AND PINS
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  dict set masters $master_name $master
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {![$master isCore]} {
    set kind physical
  }
  lassign [$inst getLocation] x y
  puts $table [join [list I [$inst getName] $master_name $kind $x $y [$inst isDoNotTouch]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $table [join [list P [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] $net_name] \t]
  }
}

# PORTS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  puts $table [join [list T [$bterm getName] [$bterm getIoType] $net_name] \t]
}

# FUNCTIONS
# An output whose function names a state variable rather than the cell's
# inputs marks a sequential cell; the patch script reads it so.
foreach master_name [lsort [dict keys $masters]] {
  set written {}
  foreach pin [get_lib_pins -quiet */$master_name/*] {
    set pin_name [get_property $pin name]
    if {[get_property $pin direction] ne "output" || $pin_name in $written} {
      continue
    }
    lappend written $pin_name
    puts $table [join [list F $master_name $pin_name [get_property $pin function]] \t]
  }
}
close $table
puts "netlist table: [$block getName], [llength [$block getInsts]] cells"
