# ============================================================================
# estimate_parasitics.tcl
# Estimated parasitics of one placed level
# ============================================================================

set kit_dir     $::env(PLATFORM_DIR)
set kit_lib_dir $kit_dir/lib/NLDM

set_thread_count $::env(FLAT_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {R L SL} {
        read_liberty [lindex [lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_2*.lib*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty $kit_lib_dir/$macro.lib
}
read_liberty $::env(FLAT_PHY_LIB)

# ----------------------------------------------------------------------------
# Layout and wires
# ----------------------------------------------------------------------------
read_db $::env(FLAT_LAYOUT)
source $kit_dir/setRC.tcl

estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
