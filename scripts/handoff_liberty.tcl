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
