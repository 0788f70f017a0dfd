source flow/trk/setup.tcl

# The floorplan sizes the core for core_utilization; placement may add taps and
# buffers up to placed_utilization_max.
set database $::env(UTILIZATION_DB)
set lowest [expr {$core_utilization - $utilization_tolerance}]
set aspect_tolerance 0.01

if {![file exists $database]} {
    puts "FAIL check-utilization: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]

proc area {box} {
    return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

# AREAS
# Filler cells are left out, since they only fill the rows after placement.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    set cell_area [expr {$cell_area + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $size}]
    }
    incr cells
    if {[$inst isPlaced]} {
        incr placed
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [area $core]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set die_aspect [expr {double([$die dx]) / [$die dy]}]

puts [format "check-utilization: cells %.0f um2 (%d, %d placed, well taps %.0f um2), macros %.0f um2" \
    $cell_area $cells $placed $tap_area $macro_area]
puts [format "check-utilization: %.4f without the well taps" [expr {($cell_area - $tap_area + $macro_area) / $core_area}]]
puts [format "check-utilization: core %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "check-utilization: die %.2f x %.2f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# LIMITS
set failed 0
set figure [format "utilization %.4f, floorplan target %.3f, bounds %.3f to %.3f, in %s" \
    $utilization $core_utilization $lowest $placed_utilization_max $database]
if {$utilization < $lowest || $utilization > $placed_utilization_max} {
    puts "FAIL check-utilization: $figure"
    set failed 1
} else {
    puts "PASS check-utilization: $figure"
}
set figure [format "die aspect %.4f, target %.2f within %.0f%%" $die_aspect $core_aspect [expr {100 * $aspect_tolerance}]]
if {abs($die_aspect / $core_aspect - 1) > $aspect_tolerance} {
    puts "FAIL check-utilization: $figure"
    set failed 1
} else {
    puts "PASS check-utilization: $figure"
}
exit $failed
