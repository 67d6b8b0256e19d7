# ============================================================================
# eco_picture.tcl
# Layout picture with an ECO's new cells marked
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# New cells, or the spares that a metal-only change took, are read from
# the stage's change report.
set block [ord::get_db_block]
set marked 0
set x_low  ""
foreach line [split [read [open $::env(ECO_CHANGES)]] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ni {added taken}} {
        continue
    }
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} {
        error "eco picture: no cell [lindex $words 1]"
    }
    gui::highlight_inst [$inst getName] 0
    incr marked
    set box [$inst getBBox]
    if {$x_low eq "" || [$box xMin] < $x_low} {set x_low [$box xMin]}
    if {![info exists x_high] || [$box xMax] > $x_high} {set x_high [$box xMax]}
    if {![info exists y_low] || [$box yMin] < $y_low} {set y_low [$box yMin]}
    if {![info exists y_high] || [$box yMax] > $y_high} {set y_high [$box yMax]}
}
puts "eco picture: $marked cells marked"

# Wires are left out, so that the marked cells stand out. Both images name
# their area, since the window has none of its own here.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
            -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
set margin [ord::microns_to_dbu 10]
set area   [lmap value [list [expr {$x_low - $margin}] [expr {$y_low - $margin}] \
                            [expr {$x_high + $margin}] [expr {$y_high + $margin}]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_DETAIL_PNG)

# A change of a few cells is too small to see on the whole top, so its area
# gets a frame and a label there.
set frame [ord::microns_to_dbu 20]
lassign [lmap value [list [expr {$x_low - $frame}] [expr {$y_low - $frame}] \
                          [expr {$x_high + $frame}] [expr {$y_high + $frame}]] {ord::dbu_to_microns $value}] \
    left bottom right top
gui::add_ruler $left  $bottom $right $bottom " "
gui::add_ruler $left  $top    $right $top    " "
gui::add_ruler $left  $bottom $left  $top    " "
gui::add_ruler $right $bottom $right $top    " "
gui::add_label [expr {($left + $right) / 2.0}] [expr {$top + 10}] "ECO" center yellow 40

set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $die_area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)

exit
