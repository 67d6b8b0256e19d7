# ============================================================================
# flavour_picture.tcl
# Layout picture with cells coloured by threshold flavour
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# One highlight group of the viewer a flavour: 4 is red, 7 blue and 1
# yellow. Macros, fill, tap and decap cells keep the plain cell colour.
set groups {L 4 R 7 SL 1}
set legend {L {LVT red} R {RVT #6060ff} SL {SLVT yellow}}
set counts {L 0 R 0 SL 0 plain 0}
set block  [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]
        || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts plain
        continue
    }
    gui::highlight_inst [$inst getName] [dict get $groups $flavour]
    dict incr counts $flavour
}
puts "flavour picture: [dict get $counts L] LVT, [dict get $counts R] RVT,\
      [dict get $counts SL] SLVT, [dict get $counts plain] macros, fill and tap cells"

# The legend stands above the die, in each group's colour.
set die    [$block getDieArea]
set left   [ord::dbu_to_microns [$die xMin]]
set right  [ord::dbu_to_microns [$die xMax]]
set bottom [ord::dbu_to_microns [$die yMin]]
set top    [ord::dbu_to_microns [$die yMax]]
set size   [expr {$::env(PICTURE_WIDTH) / 50}]
set x      [expr {$left + 0.02 * ($right - $left)}]
foreach flavour {L R SL} {
    lassign [dict get $legend $flavour] text colour
    gui::add_label $x [expr {$top + 0.02 * ($right - $left)}] \
        "$text [dict get $counts $flavour]" "bottom left" $colour $size
    set x [expr {$x + ($right - $left) / 3.0}]
}

# Wires, and the shapes of every metal and via layer, are left out, so that
# the cells show and the macros carry no pins or obstructions.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
            -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option "Layers/[$layer getName] false"
    }
}
set area [list $left $bottom $right [expr {$top + 0.08 * ($right - $left)}]]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)

exit
