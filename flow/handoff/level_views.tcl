set design $::env(HANDOFF_DESIGN)
set folder $::env(HANDOFF_FOLDER)
file mkdir $folder

# DATABASE
# A level that has no final database of its own, such as an ECO's top, is
# read from its final DEF with the LEFs that it was placed with.
if {[info exists ::env(HANDOFF_DEF)]} {
    set source $::env(HANDOFF_DEF)
    foreach lef $::env(HANDOFF_LEFS) {
        read_lef $lef
    }
    read_def $source
} else {
    set source $::env(HANDOFF_ODB)
    read_db $source
}
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "$source holds [$block getName], not $design"
}

# PHYSICAL CELLS
# Fill, decap and tap cells are found by their LEF class. The kit gives its
# decap cells the spacer class, as it does the fill cells.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
            lappend physical [$master getName]
        }
    }
}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr placed
    }
}
puts "$design: [llength $physical] physical masters, $placed placed"

# NETLISTS
# The netlist with physical cells also carries the supply connections,
# without which fill and tap cells have no pins at all.
write_verilog -remove_cells $physical $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_physical.v

# ABSTRACT
if {$::env(HANDOFF_ABSTRACT)} {
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
}
puts "views of $design written"
