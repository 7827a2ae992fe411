# ============================================================================
# write_netlist.tcl
# Netlist of a stage database for the flush simulation
# ============================================================================

read_db $::env(FLUSH_DB)

# fillers, decaps and antenna diodes carry no function
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical_cells [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_cells $::env(FLUSH_NETLIST)
