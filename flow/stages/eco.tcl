source flow/lib/stage.tcl
source flow/lib/report.tcl
source flow/lib/clock.tcl
source flow/lib/long_nets.tcl
source flow/lib/eco_route.tcl
source flow/trk/clock.tcl
source flow/trk/eco.tcl
set from $::env(ECO_FROM)
set stage $::env(ECO_TO)
eco_open $from $stage before
set block [ord::get_db_block]

# INCREMENTAL ROUTE
# The incremental global route takes only nets that change after it starts,
# so it starts before the first edit. A net that an earlier round left without
# wires moves to a new net: reconnecting a pin to the same net left 22 such
# nets unrouted (run r08).
global_route -start_incremental -resistance_aware
set unrouted 0
set bare [lmap net [$block getNets] {
    expr {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] < 2 || [llength [$net getBTerms]] ? [continue] : $net}
}]
foreach net $bare {
    set fresh [odb::dbNet_create $block [$net getName]_eco]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    incr unrouted
}
report_line $stage "unrouted_nets_found $unrouted"

# CLOCK BALANCE
# The tree stage balanced the branches on global-route parasitics. Each of the
# two rounds pads a branch that the extracted wires leave early of the latest
# sink by about 0.2 ns or more, on that round's extracted wires.
# The second round trims what the first round's rerouting moved: the global
# route had put some long node nets on met1 where met3 was full, and a net
# that a pad touched was routed again on met3 and got up to 0.4 ns faster
# (trials on r12's routed database: skew 0.643 ns after the first round, 0.578
# after the second). There are two rounds, fixed; in run r09 a third round,
# run by hand, widened the ungated branch.
if {$stage in $eco_clock_stages} {
    array unset nodes
    set port_net [[$block findBTerm pix_clk] getNet]
    set target [latest_sink $port_net nodes]
    # Pads are numbered on from the tree stage's, since names must stay unique.
    set ::clock_pad_count 0
    foreach cell [$block getInsts] {
        if {[regexp {^clkpad_(\d+)$} [$cell getName] -> index]} {
            set ::clock_pad_count [expr {max($::clock_pad_count, $index)}]
        }
    }
    set first_pad $::clock_pad_count
    foreach port $clock_ports {
        array unset nodes
        set root [[$block findBTerm $port] getNet]
        latest_sink $root nodes
        pad_branches $root $target nodes 0.0 $eco_pad_tolerance
    }
    report_line $stage [format "latency_target_ns %.3f pad_buffers %d" $target [expr {$::clock_pad_count - $first_pad}]]
}

# REPAIR
# The repair sizes and buffers on the extracted wires; what it adds is
# legalized and routed with flow/lib/eco_route.tcl.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_long_nets $stage $eco_long_net_slew
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2
eco_legalize_and_route $stage before
save_stage $stage
