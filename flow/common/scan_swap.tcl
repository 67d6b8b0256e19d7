# ============================================================================
# scan_swap.tcl
# Replace every flop by its scan twin
# ============================================================================

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_en   [$block findNet scan_en]
set swapped   0
set unchanged {}

if {$scan_en eq "NULL"} {
    error "scan swap: no net scan_en"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        lappend unchanged [$inst getName]
        continue
    }

    # The twin has more pins, so the flop is made anew under its own name.
    set name  [$inst getName]
    set nets  {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    incr swapped
}

# A flop without a scan twin would stay off every chain.
if {[llength $unchanged] > 0} {
    error "scan swap: no scan twin for [llength $unchanged] flops, first [lindex $unchanged 0]"
}
puts "scan swap: $swapped flops"
