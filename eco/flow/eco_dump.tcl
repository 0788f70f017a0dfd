# Writes what the picture of the change shows: the cells around the used
# spares, the used spares, and the wiring of every net that the change routed.
# ECO_DB is the change's final database, ECO_PLAN its plan (the used spares are
# the instances that it connects), ECO_REPORT the change stage's report (the
# routed nets are its patched_net lines), ECO_DUMP the output.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]
puts $out "units [$block getDefUnits]"

set file [open $::env(ECO_PLAN)]
set used {}
foreach line [split [read $file] \n] {
    if {[regexp {^eco_connect (\S+)} $line -> name] && $name ni $used} {
        lappend used $name
    }
}
close $file
set file [open $::env(ECO_REPORT)]
set nets {}
foreach line [split [read $file] \n] {
    if {[regexp {^patched_net (\S+)} $line -> name]} {
        lappend nets $name
    }
}
close $file
if {![llength $used] || ![llength $nets]} {
    error "no used spare in $::env(ECO_PLAN) or no patched net in $::env(ECO_REPORT)"
}

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "net $name has no wiring in $::env(ECO_DB)"
    }
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                puts $out "via $name $x $y"
            } else {
                puts $out "wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isFiller]} continue
    set box [$inst getBBox]
    set kind [expr {[$inst getName] in $used ? "used" : [string match spare_* [$inst getName]] ? "spare" : "cell"}]
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
