source [file join [file dirname [info script]] timing_session.tcl]

# slow output change window
set ports {frame_sync status[0] status[1]}
set launch [get_clocks raster_clk]
set found 0
puts [format "%-12s %-16s %12s %12s" port corner "earliest ns" "latest ns"]
foreach name $ports {
    set port [get_ports $name]
    if {$port eq ""} {
        error "no port $name"
    }
    set times {}
    foreach delay {min max} {
        set paths [find_timing_paths -from $launch -to $port -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "no $delay path from raster_clk to $name"
        }
        set points [get_property [lindex $paths 0] points]
        lappend times [get_property [lindex $points end] arrival]
    }
    lassign $times earliest latest
    if {$earliest > $latest} {
        error "$name: earliest arrival $earliest ns after latest $latest ns"
    }
    puts [format "%-12s %-16s %12.3f %12.3f" $name $corner $earliest $latest]
    incr found
}
if {$found != [llength $ports]} {
    error "read $found of [llength $ports] ports"
}
