source flow/lib/stage.tcl
read_db $build_dir/5_place.odb
set block [ord::get_db_block]

# A north bank turned to R0, a stream pin out of order and one scan hop cut
set bank [lindex [macro_instances $ref_bank_master] end]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

set next [lindex [[lindex [[$block findBTerm {a_in_i[1]}] getBPins] 0] getBoxes] 0]
place_pin -pin_name {a_in_i[0]} -layer met2 -pin_size {0.14 1.0} \
    -location [list [expr {[micron [$next xMin]] + 2.83}] 0.5]

foreach inst [$block getInsts] {
    if {[set iterm [$inst findITerm SCD]] ne "NULL" && [incr seen] == 100} {
        $iterm disconnect
        break
    }
}

write_db $build_dir/damaged/5_place.odb
