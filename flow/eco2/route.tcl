set start [clock milliseconds]

# LIBRARIES AND SCRATCH DESIGN
foreach lef $::env(ECO2_LEFS) {
  read_lef $lef
}
read_def $::env(ECO2_SCRATCH_DEF)
set_routing_layers -signal $::env(ECO2_SIGNAL_LAYERS) -clock $::env(ECO2_SIGNAL_LAYERS)
set block [ord::get_db_block]
set routed_def $::env(ECO2_ROUTED_DEF)
set reports [file rootname $routed_def]

# CHANGED NETS
# Every net of the scratch design that is not special is routed, so they
# must be exactly the changed nets.
set file [open $::env(ECO2_CHANGED_NETS)]
set listed [lsort [split [string trim [read $file]] \n]]
close $file
set regular {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    lappend regular [$net getName]
  }
}
set regular [lsort $regular]
if {[join $regular \n] ne [join $listed \n]} {
  error "the scratch design's regular nets are not the changed nets: [llength $regular] against [llength $listed]"
}
set cells [llength [$block getInsts]]
puts [format "scratch design read in %.1f s: %d changed nets, %d held as special" \
  [expr {([clock milliseconds] - $start) / 1000.0}] [llength $regular] [expr {[llength [$block getNets]] - [llength $regular]}]]

# ROUTE
set route_start [clock milliseconds]
global_route -congestion_report_file $reports.congestion.rpt
detailed_route -output_drc $reports.drc.rpt -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT)
puts [format "changed nets routed in %.1f s" [expr {([clock milliseconds] - $route_start) / 1000.0}]]

# CHECKS
# The router reports one violation a marker. A marker counts where one of
# its sources is a changed net. The spacing keep-outs of the scratch design
# overlap the held wires that they surround, which the router reports too;
# those, and any others among held wires alone, were not made by this route.
if {![file exists $reports.drc.rpt]} {
  error "the router wrote no report $reports.drc.rpt"
}
set file [open $reports.drc.rpt]
set lines [split [read $file] \n]
close $file
set changed_markers 0
set keep_out_markers 0
set held_markers 0
foreach line $lines next [lrange $lines 1 end] {
  if {![regexp {^\s*violation type:} $line]} {
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $next -> sources]} {
    error "a marker in $reports.drc.rpt has no sources line"
  }
  set touched 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match net:* $source] && [string range $source 4 end] in $listed} {
      set touched 1
    }
  }
  if {$touched} {
    incr changed_markers
  } elseif {[string match *obstruction:* $sources]} {
    incr keep_out_markers
  } else {
    incr held_markers
  }
}
puts "router: $changed_markers markers on changed nets, $keep_out_markers between held wires and keep-outs,\
  $held_markers among held wires alone"
if {$changed_markers > 0} {
  error "$changed_markers routing markers on changed nets are left, see $reports.drc.rpt"
}

# The router's antenna cure may add cells, which a change in metal alone
# can't take, so the cell count must stand.
if {[llength [$block getInsts]] != $cells} {
  error "the router changed the cell count from $cells to [llength [$block getInsts]]"
}
foreach name $listed {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "changed net $name has no wire after the route"
  }
}

write_def $routed_def
puts [format "eco route took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
