# Hand-off views: every file present and not empty, and the timing models in corner order
# tclsh scripts/check_views.tcl FILE...

set misses 0
proc miss {text} { puts "views: MISS $text"; incr ::misses }

foreach name $argv {
    if {![file exists $name]} {
        miss "$name is missing"
    } elseif {[file size $name] == 0} {
        miss "$name is empty"
    } else {
        puts [format "views: %-60s %12d bytes" $name [file size $name]]
    }
}

# Clock-to-output of each output at the smallest slew and load, the least of its arcs
proc clock_to_output {name} {
    set found {}
    set channel [open $name]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set direction ""
            set type ""
        } elseif {[regexp {^\s*direction : (\w+)} $line -> direction]} {
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && $direction eq "output" && $type in {rising_edge falling_edge}} {
            gets $channel line
            if {[regexp {values\("\s*(-?[0-9.eE+-]+)} $line -> delay]} {
                if {![dict exists $found $pin] || $delay < [dict get $found $pin]} { dict set found $pin $delay }
            }
        }
    }
    close $channel
    return $found
}

# A model written with a slower corner loaded beside its own takes that corner's
# clock-to-output, which hides hold misses at the next level
set order {ff tt ss}
foreach name $argv {
    if {[file exists $name] && [regexp {\.(ss|tt|ff)_[^.]+\.lib$} $name -> corner]} {
        set model($corner) [clock_to_output $name]
    }
}
if {[llength [array names model]] == 3} {
    set outputs [dict keys $model(ss)]
    if {![llength $outputs]} { miss "the slow model has no clock-to-output arc" }
    set disordered {}
    foreach pin $outputs {
        set delays {}
        foreach corner $order {
            if {[dict exists $model($corner) $pin]} { lappend delays [dict get $model($corner) $pin] }
        }
        if {!([llength $delays] == 3 && [lindex $delays 0] < [lindex $delays 1] && [lindex $delays 1] < [lindex $delays 2])} {
            lappend disordered "$pin ($delays)"
        }
    }
    if {[llength $disordered]} {
        miss "[llength $disordered] outputs are not fastest at ff and slowest at ss ($order, ns): [join [lrange $disordered 0 2] {, }]"
    }
    foreach corner $order {
        set delays [lsort -real [dict values $model($corner)]]
        puts [format "views: %s clock-to-output %.3f to %.3f ns over %d outputs" \
            $corner [lindex $delays 0] [lindex $delays end] [llength $delays]]
    }
    puts "views: [expr {[llength $outputs] - [llength $disordered]}] of [llength $outputs] outputs are fastest at ff and slowest at ss"
} else {
    miss "timing models of ss, tt and ff are needed to compare their clock-to-output"
}

if {$misses} {
    puts "views: FAIL, $misses misses"
    exit 1
}
puts "views: PASS"
