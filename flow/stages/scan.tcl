source flow/lib/stage.tcl
source flow/lib/netlist.tcl
load_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# SCAN FLOPS
# Each flop is replaced by its scan twin of the same drive, keeping its name and
# nets. Scan data stays open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [$inst findITerm SCE] ne "NULL"} continue
    set name [$inst getName]
    regexp {^(.*__)(\w+)_(\d+)$} [master_name $inst] -> prefix function drive
    set function [dict get $scan_flops $function]
    set master [$db findMaster $prefix${function}_$drive]
    if {$master eq "NULL"} {
        set master [$db findMaster $prefix${function}_1]
    }
    set twin [odb::dbInst_create $block $master $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}
global_connect

# REPORT
report_line 4_scan "scan_flops_swapped $swapped"
dict for {domain flops} [flops_by_domain] {
    report_line 4_scan "domain [expr {$domain eq {} ? {none} : $domain}] flops [llength $flops]"
}

save_stage 4_scan
