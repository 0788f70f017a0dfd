source flow/lib/stage.tcl
source flow/lib/netlist.tcl

set database $::env(SPARES_DB)
if {![file exists $database]} {
    puts "FAIL check-spares: $database does not exist"
    exit 1
}
read_db $database
set block [ord::get_db_block]
set failures {}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES BY GROUP
# A spare whose output drives a net is in use, and is counted but not judged
# as a spare. Every other one must have each input on its group's tie net, no
# net on its outputs, and dont_touch unless it is a flop.
set used {}
set found {}
set members {}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    if {![regexp "^${spare_prefix}(\[a-z\]+)_(\\d+)_(.+)\$" [$inst getName] -> region index cell]} {
        lappend failures "[$inst getName] does not name its region and group"
        continue
    }
    set master [regsub {^sky130_fd_sc_hd__} [master_name $inst] {}]
    dict incr found "$region $index $master"
    dict lappend members "$region $index" $inst
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    if {$cell eq "tie"} {
        set outputs [lmap iterm $outputs {expr {[[$iterm getNet] getName] eq "${spare_prefix}${region}_${index}_low" ? [continue] : $iterm}}]
    }
    if {[llength $outputs]} {
        lappend used [$inst getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${spare_prefix}${region}_${index}_low"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on its group's tie net"
        }
    }
    if {![is_flop $inst] && ![$inst isDoNotTouch]} {
        lappend failures "[$inst getName] is not dont_touch"
    }
}

# COUNTS AGAINST THE PLAN
# Each region holds its grid of groups, each group its kind's mix, and each
# cell lies within the region's box and a group's width of its edge.
set margin [dbu 100.0]
set total 0
set table {}
dict for {region settings} $spare_regions {
    lassign [dict get $settings grid] columns rows
    set mix [spare_mix [dict get $settings kind]]
    lassign [spare_region_box $region] left bottom right top
    for {set index 1} {$index <= $columns * $rows} {incr index} {
        set group [format %02d $index]
        dict for {master count} $mix {
            set have [expr {[dict exists $found "$region $group $master"] ? [dict get $found "$region $group $master"] : 0}]
            dict incr table "$region $master" $have
            incr total $have
            if {$have != $count} {
                lappend failures "group $region $group holds $have $master, the plan $count"
            }
        }
        if {![dict exists $members "$region $group"]} continue
        foreach inst [dict get $members "$region $group"] {
            lassign [centre $inst] x y
            if {$x < $left - $margin || $x > $right + $margin || $y < $bottom - $margin || $y > $top + $margin} {
                lappend failures "[$inst getName] at ([micron $x], [micron $y]) is outside region $region"
            }
        }
    }
    dict for {key count} $found {
        lassign $key found_region found_group found_master
        scan $found_group %d number
        if {$found_region eq $region && ($number < 1 || $number > $columns * $rows || ![dict exists $mix $found_master])} {
            lappend failures "group $region $found_group holds $count $found_master, which the plan does not have"
        }
    }
}
foreach key [dict keys $found] {
    if {![dict exists $spare_regions [lindex $key 0]]} {
        lappend failures "spares of region [lindex $key 0], which the plan does not have"
    }
}

# REACH OF THE PEAK GATE
# Reset flops and delay cells that lie within the reach of a register file or
# loop filter flop clocked through u_cg_peak
set sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_registers|u_loop_filter)\.} [$inst getName]] || ![is_flop $inst]} continue
    set iterm [clock_pin $inst]
    while {$iterm ne "NULL"} {
        lassign [driver_of [$iterm getNet]] kind driver
        if {$kind ne "iterm"} break
        set source [$driver getInst]
        if {[regexp {__s?dlclkp_} [master_name $source]]} {
            if {[string match u_cg_peak.* [$source getName]]} {
                lappend sinks [centre $inst]
            }
            break
        }
        set iterm [$source findITerm A]
    }
}
set reach [dbu $spare_reach]
set near {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] || [lsearch -exact $used [$inst getName]] >= 0} continue
    set master [master_name $inst]
    if {![regexp {__(sdfrtp|dlygate4sd3)_} $master -> type]} continue
    lassign [centre $inst] x y
    foreach sink $sinks {
        if {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) <= $reach} {
            dict incr near $type
            break
        }
    }
}
if {![llength $sinks]} {
    lappend failures "no register file or loop filter flop is clocked through u_cg_peak"
}
foreach type {sdfrtp dlygate4sd3} {
    set count [expr {[dict exists $near $type] ? [dict get $near $type] : 0}]
    set near_count($type) $count
    if {$count < 2} {
        lappend failures "$count $type spares within $spare_reach um of a u_cg_peak sink in the register file or loop filter, at least 2 planned"
    }
}

# REPORT
puts "check-spares: [llength $used] spares in use[expr {[llength $used] ? ": [join $used]" : ""}]"
puts [format "check-spares: %-10s %-16s %s" region cell count]
dict for {key count} $table {
    puts [format "check-spares: %-10s %-16s %d" {*}$key $count]
}
puts "check-spares: $near_count(sdfrtp) reset flops and $near_count(dlygate4sd3) delay cells within $spare_reach um of [llength $sinks] u_cg_peak sinks of the register file and loop filter"
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "FAIL check-spares: $failure"
    }
    exit 1
}
puts "PASS check-spares: $total spares in [llength [dict keys $members]] groups as planned, in their regions, tied and unclocked"
