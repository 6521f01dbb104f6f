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
# Every signal pin is placed exactly where the partition budget's abstract
# draws it, so that the abstract stays release 1.0's whatever the netlist
# gives. A port that the abstract lacks, or a pin that the netlist lacks, is
# an error.
set abstract_pins [dict create]
set abstract_size {}
set pin_name {}
set channel [open $::env(PART_PIN_LEF)]
foreach line [split [read $channel] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            set abstract_size [list [lindex $words 1] [lindex $words 3]]
        }
        PIN {
            set pin_name [lindex $words 1]
            dict set abstract_pins $pin_name [dict create use SIGNAL direction {} shapes {}]
        }
        DIRECTION - USE {
            if {$pin_name ne ""} {
                dict set abstract_pins $pin_name [string tolower [lindex $words 0]] [lindex $words 1]
            }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {$pin_name ne ""} {
                dict with abstract_pins $pin_name {
                    lappend shapes [list $layer {*}[lrange $words 1 4]]
                }
            }
        }
        END {
            if {[lindex $words 1] eq $pin_name} {
                set pin_name {}
            }
        }
    }
}
close $channel

if {$abstract_size ne [list [format %g $die_width] [format %g $die_height]]} {
    error "the abstract is $abstract_size um, the die [format %g $die_width] x [format %g $die_height] um"
}

dict for {name pin} $abstract_pins {
    if {[dict get $pin use] in {POWER GROUND}} {
        dict unset abstract_pins $name
    } elseif {[llength [dict get $pin shapes]] != 1} {
        error "pin $name has [llength [dict get $pin shapes]] shapes in the abstract, one expected"
    }
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set missing {}
foreach name $ports {
    if {![dict exists $abstract_pins $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $abstract_pins] {
    if {$name ni $ports} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    error "ports not in the abstract: {$missing}, abstract pins not in the netlist: {$extra}"
}

foreach name $ports {
    set bterm [$block findBTerm $name]
    set direction [dict get $abstract_pins $name direction]
    if {$direction ne [$bterm getIoType]} {
        error "port $name is [$bterm getIoType] in the netlist and $direction in the abstract"
    }
    lassign [lindex [dict get $abstract_pins $name shapes] 0] layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]

    set wanted [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$placed ne $wanted} {
        error "pin $name was placed at {$placed}, the abstract has {$wanted} (database units)"
    }
}
puts "pins: [llength $ports] placed as in [file tail $::env(PART_PIN_LEF)]"

# CHECKPOINT
write_db $::env(PART_PLACE)/1_floorplan.odb
write_def $::env(PART_PLACE)/1_floorplan.def
