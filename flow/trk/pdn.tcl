# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# CORE GRID
# The met5 straps run from the west to the east die edge, where the supply enters.
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -offset [expr {$met5_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The SRAM rings come up on met4 at the west and east sides of each macro and meet
# every met5 strap that crosses it.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $macro_halo $macro_halo] \
    -grid_over_boundary -voltage_domains Core
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# SUPPLY PINS
# Pins cover only the met5 strap ends at the west and east edges, so that drop
# analysis feeds the grid where the chip's straps continue, not along every strap.
set block [ord::get_db_block]
set die [$block getDieArea]
set met5 [[[ord::get_db] getTech] findLayer met5]
set pin_depth [dbu $supply_pin_length]
foreach net_name [list $power_net $ground_net] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    set edge_pins 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box isVia]} continue
            if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
            foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $pin_depth}] \
                                  [expr {[$die xMax] - $pin_depth}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $met5 $x1 [$box yMin] $x2 [$box yMax]
                $pin setPlacementStatus FIRM
                incr edge_pins
            }
        }
    }
    report_line 3_pdn "supply_pins $net_name $edge_pins"
}
