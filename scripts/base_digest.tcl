set database $::env(DIGEST_DB)
set output $::env(DIGEST_OUT)
set stamp_dir [expr {[info exists ::env(DIGEST_STAMPS)] ? $::env(DIGEST_STAMPS) : [file dirname $database]}]
set stages {1_synth 2_floorplan 3_pdn 4_scan 5_place 6_cts 7_global 7_route 8_eco 9_eco 10_eco final}
set classes {macro spare filler tap other}

proc fail {text} {
    puts "FAIL check-base-digest: $text"
    exit 1
}

proc sha256 {text} {
    return [lindex [exec sha256sum << $text] 0]
}

if {![file exists $database]} {
    fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]

# INSTANCES
foreach class $classes {
    set lines($class) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set cell [$master getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[string match spare_* $name]} {
        set class spare
    } elseif {[string match *fill* $cell] || [string match *decap* $cell]} {
        set class filler
    } elseif {[string match *tapvpwrvgnd* $cell]} {
        set class tap
    } else {
        set class other
    }
    lassign [$inst getOrigin] x y
    lappend lines($class) "$name $cell $x $y [$inst getOrient]"
}

# Lines sort as their names do, because a space sorts below every character of a name.
set all {}
foreach class $classes {
    set lines($class) [lsort $lines($class)]
    set all [concat $all $lines($class)]
}
set all [lsort $all]
set list_file [open $output.list w]
puts -nonewline $list_file [join [lmap line $all {string cat $line \n}] ""]
close $list_file

# DIGEST
set digest {}
lappend digest "list all [llength $all] [lindex [exec sha256sum $output.list] 0]"
foreach class $classes {
    set text [join [lmap line $lines($class) {string cat $line \n}] ""]
    lappend digest "class $class [llength $lines($class)] [sha256 $text]"
}
foreach stage $stages {
    set stamp $stamp_dir/$stage.sha1
    if {[file exists $stamp]} {
        set file [open $stamp]
        lappend digest "stamp $stage [lindex [read $file] 0]"
        close $file
    } else {
        lappend digest "stamp $stage missing"
    }
}
# The thread count that each OpenROAD stage reports in its log
set counts {}
foreach stage [lrange $stages 1 end] {
    set log $stamp_dir/logs/$stage.log
    set count missing
    if {[file exists $log]} {
        set file [open $log]
        regexp {ORD-0030\] Using (\d+) thread} [read $file] -> count
        close $file
    }
    lappend counts $count
}
set threads [lsort -unique $counts]
lappend digest "flow threads [join $threads ,]"

# The kit's files that the flow reads, and the tools' versions, since a cell
# changed under the same name would leave the instance list as it was
source flow/trk/setup.tcl
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set kit [list $tech_lef $cell_lef $platform_dir/gds/sky130_fd_sc_hd.gds]
foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    lappend kit $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}
foreach master $macro_masters {
    lappend kit $sram_dir/lef/$master.lef $sram_dir/gds/$master.gds $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
foreach file $kit {
    if {![file exists $file]} {
        fail "kit file $file does not exist"
    }
    lappend digest "kit [file tail $file] [lindex [exec sha256sum $file] 0]"
}
lappend digest "tool openroad [ord::openroad_version]"
lappend digest "tool yosys [lindex [exec yosys -V] 1]"
lappend digest "units dbu [$block getDbUnitsPerMicron]"
foreach {area box} [list die [$block getDieArea] core [$block getCoreArea]] {
    lappend digest "area $area [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set file [open $output w]
puts $file [join $digest \n]
close $file
puts "base-digest: [llength $all] instances in $output"

# COMPARISON
# Hashes are shortened to 12 characters in the messages only.
if {![info exists ::env(DIGEST_BASE)]} {
    exit 0
}
set base_path $::env(DIGEST_BASE)
if {![file exists $base_path]} {
    fail "$base_path does not exist"
}
proc read_digest {path} {
    set file [open $path]
    set fields {}
    foreach line [split [read $file] \n] {
        if {$line ne "" && ![string match "#*" $line]} {
            dict set fields [lrange $line 0 1] [lrange $line 2 end]
        }
    }
    close $file
    return $fields
}
proc short {value} {
    return [regsub -all {\m([0-9a-f]{12})[0-9a-f]{28,}\M} $value {\1}]
}
set base [read_digest $base_path]
set rebuilt [read_digest $output]

set differences 0
dict for {key value} $base {
    if {![dict exists $rebuilt $key]} {
        puts "FAIL check-base-digest: $key is missing from the rebuilt base"
        incr differences
    } elseif {[dict get $rebuilt $key] ne $value} {
        puts "FAIL check-base-digest: $key differs, base [short $value], rebuilt [short [dict get $rebuilt $key]]"
        incr differences
    }
}
dict for {key value} $rebuilt {
    if {![dict exists $base $key]} {
        puts "FAIL check-base-digest: $key is not in $base_path"
        incr differences
    }
}
if {$differences > 0} {
    puts "check-base-digest: $differences of [dict size $base] lines differ from $base_path"
    exit 1
}
puts "PASS check-base-digest: [llength $all] instances, [llength $stages] stamps, threads $threads and the outline match $base_path"
