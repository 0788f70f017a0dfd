# Opens the base's last database before fill in STAGE's build, and applies
# the plan. The caller sets eco_incremental when it routes afterwards.
set base_dir $::env(ECO_BASE)
set plan $::env(ECO_PLAN)
file mkdir $build_dir $report_dir
set build_views $build_dir
set build_dir $base_dir
load_stage 10_eco
set build_dir $build_views
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before [llength [$block getNets]]

# PLAN
# The plan names each pin that moves and the net it moves to. A spare and its
# group's tie net are dont_touch, which odb enforces on every connection, so the
# flag is lifted for the edit and set again after it.
set changed {}
set spares_used {}
set left {}
set gained {}
proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "net $name already exists"
    }
    dict set ::changed $name $net
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc eco_move_pin {inst_name pin net_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $inst_name"
    }
    set net [eco_find_net $net_name]
    set old [$iterm getNet]
    set untouched [expr {[$inst isDoNotTouch]}]
    $inst setDoNotTouch 0
    foreach object [list $old $net] {
        if {$object ne "NULL"} {
            dict set ::changed [$object getName] $object
            dict set ::relocked [$object getName] [list $object [$object isDoNotTouch]]
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        dict lappend ::left [$old getName] $iterm
        $iterm disconnect
    }
    $iterm connect $net
    dict lappend ::gained [$net getName] $iterm
    if {$untouched} {
        $inst setDoNotTouch 1
    }
}

proc eco_connect {inst_name pin net_name} {
    if {![string match "$::spare_prefix*" $inst_name]} {
        error "eco_connect takes spares only, not $inst_name"
    }
    dict set ::spares_used $inst_name 1
    eco_move_pin $inst_name $pin $net_name
}

proc eco_reconnect {inst_name pin net_name} {
    if {[string match "$::spare_prefix*" $inst_name]} {
        error "eco_reconnect takes base cells only, not $inst_name"
    }
    eco_move_pin $inst_name $pin $net_name
}

set relocked {}
if {$eco_incremental} {
    global_route -start_incremental -resistance_aware
}
source $plan
dict for {name entry} $relocked {
    lassign $entry net flag
    $net setDoNotTouch $flag
}
mark $stage plan

# FROZEN CELLS
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        error "the plan added $name"
    }
    if {$before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        error "the plan changed $name from $before($name)"
    }
}
if {[llength [$block getInsts]] != [array size before]} {
    error "the plan removed cells"
}

