# ============================================================================
# spares_picture.tcl
# Layout picture with the spare cells marked
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Spares and cluster centres are read from the stage's report.
set block    [ord::get_db_block]
set marked   0
set clusters {}
foreach line [split [read [open $::env(SPARES_REPORT)]] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "added"} {
        set inst [$block findInst [lindex $words 1]]
        if {$inst eq "NULL"} {
            error "spares picture: no cell [lindex $words 1]"
        }
        gui::highlight_inst [$inst getName] 0
        incr marked
    } elseif {[lindex $words 0] eq "cluster"} {
        lappend clusters [lrange [regexp -all -inline {\S+} $line] 1 3]
    }
}
if {$marked == 0} {
    error "spares picture: no spare cell in the report"
}
puts "spares picture: $marked cells of [llength $clusters] clusters marked"

# Wires are left out, so that the marked cells stand out. Each cluster gets
# a frame on the whole level.
set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}
            -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
set frame 3.0
foreach cluster $clusters {
    lassign $cluster name x y
    set left   [expr {$x - $frame}]
    set right  [expr {$x + $frame}]
    set bottom [expr {$y - $frame}]
    set top    [expr {$y + $frame}]
    gui::add_ruler $left  $bottom $right $bottom " "
    gui::add_ruler $left  $top    $right $top    " "
    gui::add_ruler $left  $bottom $left  $top    " "
    gui::add_ruler $right $bottom $right $top    " "
}

set die [$block getDieArea]
set die_area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $die_area -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_PNG)

# The detail shows the first cluster with 8 um around its centre.
lassign [lindex $clusters 0] name x y
set margin 8.0
save_image -area [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] \
    -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_DETAIL_PNG)

exit
