read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# NETLIST
# Taps, fill and other cells with supply pins only have no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : $mterm}}]
        if {![llength $signals]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)

# SCAN FLOPS
# Spare flops are unclocked and in no chain.
source flow/trk/setup.tcl
set flops 0
set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[string match "$spare_prefix*" [$inst getName]]} {
        incr spares
    } else {
        incr flops
    }
}
set file [open $::env(SCAN_FLOPS) w]
puts $file $flops
close $file
puts "check-scan: $flops scan flops and $spares spare flops outside the chains in $::env(SCAN_DB)"
