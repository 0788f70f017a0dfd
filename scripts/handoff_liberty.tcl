# The rise delay at the smallest load of each delay arc in a model that
# write_timing_model wrote, as a dict from {pin related_pin timing_type} to ns.
# A clock tree path has no related pin and takes "-" in its place.
proc liberty_delays {path} {
    set delays {}
    set pin ""
    set related -
    set type ""
    set rise 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related -
            set type ""
            set rise 0
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*cell_rise\(} $line]} {
            set rise 1
        } elseif {$rise && [regexp {^\s*values\("\s*([-+0-9.eE]+)} $line -> value]} {
            dict set delays [list $pin $related $type] $value
            set rise 0
        }
    }
    close $file
    return $delays
}

# The latest clock-to-output arc of one clock at each output, as a dict from pin to ns
proc clock_to_output {delays clock} {
    set found {}
    dict for {key value} $delays {
        lassign $key pin related type
        if {$related ne $clock || $type ni {rising_edge falling_edge}} continue
        if {![dict exists $found $pin] || $value > [dict get $found $pin]} {
            dict set found $pin $value
        }
    }
    return $found
}

# Turns the plain supply pins that write_timing_model leaves into pg_pin groups
# at the model's nominal voltage, and relates every signal pin to them
proc liberty_supplies {path power ground} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set voltage ""
    set supplies {}
    set output {}
    set skip 0
    foreach line $lines {
        if {$skip} {
            if {[regexp {^\s*\}\s*$} $line]} {
                set skip 0
            }
            continue
        }
        if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
            lappend output $line "${indent}voltage_map ($power, $voltage);" "${indent}voltage_map ($ground, 0.0);"
        } elseif {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent name] && $name in [list $power $ground]} {
            set type [expr {$name eq $power ? "primary_power" : "primary_ground"}]
            lappend output "${indent}pg_pin(\"$name\") \{" "$indent  voltage_name : $name;" \
                "$indent  pg_type : $type;" "$indent\}"
            lappend supplies $name
            set skip 1
        } elseif {[regexp {^(\s*)pin\("[^"]+"\)\s*\{\s*$} $line -> indent]} {
            lappend output $line "$indent  related_power_pin : $power;" "$indent  related_ground_pin : $ground;"
        } else {
            lappend output $line
        }
    }
    if {$voltage eq "" || [lsort $supplies] ne [lsort [list $power $ground]]} {
        error "$path: expected nom_voltage and plain pins $power and $ground, found voltage '$voltage' and pins {$supplies}"
    }
    set file [open $path w]
    puts -nonewline $file [join $output \n]
    close $file
}

# What a model lacks of its supplies: a voltage_map for each supply, VGND at 0
# and VPWR at nom_voltage, and both related pins on every signal pin
proc liberty_supply_problems {path power ground} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set voltages {}
    set nominal ""
    set unrelated {}
    set pin ""
    foreach line [concat $lines [list {pin("")}]] {
        if {[regexp {^\s*nom_voltage\s*:\s*([-0-9.eE]+)} $line -> nominal]} {
        } elseif {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.eE]+)\s*\)} $line -> name value]} {
            dict set voltages $name $value
        } elseif {[regexp {^\s*(pin|bus|pg_pin)\("([^"]*)"\)} $line -> group name]} {
            if {$pin ne "" && !($related_power && $related_ground)} {
                lappend unrelated $pin
            }
            set pin [expr {$group eq "pin" ? $name : ""}]
            set related_power 0
            set related_ground 0
        } elseif {[regexp "^\\s*related_power_pin\\s*:\\s*\"?$power\"?\\s*;" $line]} {
            set related_power 1
        } elseif {[regexp "^\\s*related_ground_pin\\s*:\\s*\"?$ground\"?\\s*;" $line]} {
            set related_ground 1
        }
    }
    set problems {}
    if {![dict exists $voltages $power] || ![string is double -strict $nominal] || [dict get $voltages $power] != $nominal} {
        lappend problems "no voltage_map $power at nom_voltage $nominal"
    }
    if {![dict exists $voltages $ground] || [dict get $voltages $ground] != 0} {
        lappend problems "no voltage_map $ground at 0"
    }
    if {[llength $unrelated]} {
        lappend problems "[llength $unrelated] signal pins without related_power_pin $power and related_ground_pin $ground, such as [lindex $unrelated 0]"
    }
    return $problems
}
