source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(PART_SDC)

# OUTLINE
# The core sits 2.16 um (eight rows) inside the die at the north and south
# edges, so that macros flush with either core edge keep their M4 pins on the
# M4 tracks, and the pins stand clear of the straps.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite asap7sc7p5t]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $::env(PART_CORE_MARGINS) margin_bottom margin_top margin_left margin_right
set rows [expr {8 * int(($::env(PART_DIE_HEIGHT) - $margin_bottom - $margin_top) / (8 * $row_height))}]
set sites [expr {int(($::env(PART_DIE_WIDTH) - $margin_left - $margin_right) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(PART_ROUTING_LAYERS)

set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows"

# MACROS
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 2} {
        error "expected two $master_name instances, found [llength $found]"
    }
    return $found
}

proc split_pair {pair pattern} {
    set names [lmap inst $pair {$inst getName}]
    set matching [lsearch -all -inline -regexp $names $pattern]
    if {[llength $matching] != 1} {
        error "pattern '$pattern' matches [llength $matching] of $names"
    }
    set other [lsearch -inline -not -exact $names [lindex $matching 0]]
    return [list [lindex $matching 0] $other]
}

lassign [split_pair [instances_of $block fakeram_256x64] $::env(PART_BANK_A)] bank_a bank_b
lassign [split_pair [instances_of $block fakeram7_128x64] $::env(PART_CAL_WEST)] cal_west cal_east

# Pins of both SRAMs are on their west edge, so the west column is mirrored
# and every macro faces the centre.
foreach {name orientation corner} [list \
        $bank_a   MY northwest \
        $bank_b   R0 northeast \
        $cal_west MY southwest \
        $cal_east R0 southeast] {
    set master [[$block findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set x [expr {[string match *west $corner] ? $core_left : $core_right - $width}]
    set y [expr {[string match south* $corner] ? $core_bottom : $core_top - $height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "$corner: $name ([$master getName]) $orientation at ($x, $y)"
}

set boxes {}
foreach name [list $bank_a $bank_b $cal_west $cal_east] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    foreach other $boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "$name overlaps another macro"
        }
    }
    lappend boxes $box
}

# HALOS
# The rows are cut around each macro by tapcell below. The blockages keep
# global placement, which does not follow rows, out of the halo as well.
set halo $::env(PART_MACRO_HALO)
set halo_dbu [ord::microns_to_dbu $halo]
foreach box $boxes {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]
}

# TAPS AND ENDCAPS
tapcell -distance $::env(PART_TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Spine, clock, reset and scan pins go on the south edge and the readout on
# the north edge. The stretches of edge in front of the corner macros stay free.
set south {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|rst_n|spi_.*|spo_.*|scan_.*)$} $name]} {
        lappend south $name
    } elseif {[regexp {^rdo_} $name]} {
        lappend north $name
    } else {
        error "port $name has no edge in the floorplan"
    }
}

set pin_layer $::env(PART_PIN_LAYER)
set die_centre [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer -location [list [expr {$die_centre - 0.5}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer -location [list [expr {$die_centre + 0.5}] 0] -force_to_die_boundary

# Scan pins are spread evenly along the free stretch of the south edge, in
# chain order from west to east, to meet the chains cut by location later.
set free_left [expr {$core_left + [ord::dbu_to_microns [[[$block findInst $cal_west] getBBox] getDX]] + $halo}]
set free_right [expr {$core_right - [ord::dbu_to_microns [[[$block findInst $cal_east] getBBox] getDX]] - $halo}]
set chains $::env(PART_SCAN_CHAINS)
set step [expr {($free_right - $free_left) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$free_left + ($chain + 0.5) * $step}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list [expr {$x - 0.25}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list [expr {$x + 0.25}] 0] -force_to_die_boundary
}

set top_left [expr {$core_left + [ord::dbu_to_microns [[[$block findInst $bank_a] getBBox] getDX]] + $halo}]
set top_right [expr {$core_right - [ord::dbu_to_microns [[[$block findInst $bank_b] getBBox] getDX]] - $halo}]
set exclusions [list \
    -exclude bottom:0-$free_left -exclude bottom:$free_right-$die_width \
    -exclude top:0-$top_left -exclude top:$top_right-$die_width]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $south {^(clk|rst_n|scan_in.*|scan_out.*)$}] -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$exclusions

# CHECKPOINT
write_db $::env(PART_PLACE)/1_floorplan.odb
write_def $::env(PART_PLACE)/1_floorplan.def
