# ============================================================================
# flat_design.tcl
# Every level's final netlist and parasitics, linked flat
# ============================================================================

# Sourced by a flat session once it has set corner, kit_lib_dir, macros,
# phy_lib, partitions, netlist() and spef(), and its procedures fault and
# finish.

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Worst slack of the paths that the arguments select; "none" without paths.
proc worst_of {args} {
    set worst none
    foreach path [find_timing_paths {*}$args -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Where the kit has two releases of a library, the first is read, as in the
# flow's own sessions.
set corner_code [dict get {slow SS fast FF} $corner]
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {R L SL} {
        read_liberty [lindex [lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner_code}_nldm_2*.lib*]] 0]
    }
}

# The SRAMs have a typical view only.
foreach macro $macros {
    read_liberty $kit_lib_dir/$macro.lib
}
read_liberty $phy_lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $netlist(irc_lane)
read_verilog $netlist(irc_solver)
read_verilog $netlist(sumas_irc)
link_design -hier sumas_irc

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# Tap and filler cells have no timing view and no connection; any other
# instance without a view is a fault.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} {
        continue
    }
    if {[get_lib_cells -quiet */[get_property $cell ref_name]] ne ""} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $cell]] == 0} {
        continue
    }
    incr unlinked
    if {$unlinked <= 10} {
        fault "[get_full_name $cell] ([get_property $cell ref_name]) has no netlist or timing view"
    }
}
if {$unlinked > 10} {
    fault "[expr {$unlinked - 10}] more instances have no netlist or timing view"
}

foreach {instance module} [concat $partitions {u_phy frontend_phy}] {
    set cell [get_cells -quiet $instance]
    if {$cell eq "" || [get_property $cell ref_name] ne $module} {
        fault "$instance is not an instance of $module"
    }
}
if {[llength $faults]} {
    finish
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {[catch {read_spef $spef(sumas_irc)} message]} {
    fault "sumas_irc: $message"
}
foreach {instance module} $partitions {
    if {[catch {read_spef -path $instance $spef($module)} message]} {
        fault "$instance: $message"
    }
}
if {[llength $faults]} {
    finish
}
