source flow/trk/setup.tcl

set source $::env(GATING_INPUT)
set gates {u_cg_ingest u_cg_banks u_cg_corr u_cg_peak}
set minimum 0.85

proc fail {text} {
    puts "FAIL check-gating: $text"
    exit 1
}

# DESIGN
if {![file exists $source]} {
    fail "$source does not exist"
}
if {[file extension $source] eq ".odb"} {
    read_db $source
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_liberty $synth_lib
    foreach lib [macro_libs $setup_corner] {
        read_liberty $lib
    }
    read_verilog $source
    link_design $design
}
set block [ord::get_db_block]

# A clock pin is traced back through single-input cells and the gating cells'
# CLK pins to a port. The result is the port and the gating cells passed.
proc trace {iterm} {
    set passed {}
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $passed]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $passed]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" $passed]
        }
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            lappend passed $driver
            set iterm [$driver findITerm CLK]
            continue
        }
        set inputs [lmap candidate [$driver getITerms] {
            expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return [list "" $passed]
        }
        set iterm [lindex $inputs 0]
    }
    return [list "" $passed]
}

# REGIONAL GATES
# A gate can be realized as several cells at its sub-regions: u_cell and clones
# u_cell_1, u_cell_2 and so on. Every cell must be the same master on the same
# enable and test enable as u_cell, and a sink under any of them counts for the gate.
set problems {}
foreach gate $gates {
    set count($gate) 0
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^(.+)\.u_cell(_[1-9][0-9]*)?$} $name -> owner] && $owner eq $gate} {
            lappend cells $inst
        } elseif {[string match "$gate.*" $name] && [regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            lappend problems "$name gates a clock in $gate but is not one of its cells"
        }
    }
    set cell_count($gate) [llength $cells]
    set first [$block findInst $gate.u_cell]
    if {$first eq "NULL"} {
        lappend problems "$gate has no cell $gate.u_cell"
        continue
    }
    set enables {}
    foreach pin {GATE SCE} {
        set iterm [$first findITerm $pin]
        lappend enables [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    foreach inst $cells {
        set region($inst) $gate
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master ne "sky130_fd_sc_hd__sdlclkp_4"} {
            lappend problems "$name is $master, not sky130_fd_sc_hd__sdlclkp_4"
            continue
        }
        foreach pin {GATE SCE} net $enables {
            set own [[$inst findITerm $pin] getNet]
            if {$own eq "NULL"} {
                lappend problems "$name $pin is unconnected"
            } elseif {$net ne "NULL" && $own ne $net} {
                lappend problems "$name $pin is not on the $pin net of $gate.u_cell"
            }
        }
    }
}

# FLOPS
# A flop is a cell with a clock pin and a Q or Q_N output; latches and gating
# cells have GATE pins instead.
set pix_flops 0
set gated 0
set lost 0
set other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    if {$clock eq "NULL" || ([$inst findITerm Q] eq "NULL" && [$inst findITerm Q_N] eq "NULL")} continue
    lassign [trace $clock] port passed
    if {$port eq ""} {
        incr lost
        continue
    }
    if {$port ne "pix_clk"} {
        incr other
        continue
    }
    incr pix_flops
    set regional [lmap inst $passed {expr {[info exists region($inst)] ? $region($inst) : [continue]}}]
    if {[llength $regional]} {
        incr gated
        incr count([lindex $regional 0])
    }
}

# FIGURES
foreach gate $gates {
    puts "check-gating: $gate $count($gate) flops under $cell_count($gate) cells"
}
puts "check-gating: [expr {$pix_flops - $gated}] pix_clk flops ungated, $other in other clocks"
if {$pix_flops == 0} {
    fail "no flop traces back to pix_clk in $source"
}
set share [expr {double($gated) / $pix_flops}]
set figure [format "%.1f%% of %d pix_clk flops behind the four gates (at least %.0f%%) in %s" \
    [expr {100 * $share}] $pix_flops [expr {100 * $minimum}] $source]
if {$lost} {
    lappend problems "$lost flops have a clock pin that traces to no port"
}
if {$share < $minimum || [llength $problems]} {
    foreach problem $problems {
        puts "check-gating: $problem"
    }
    fail $figure
}
puts "PASS check-gating: $figure"
