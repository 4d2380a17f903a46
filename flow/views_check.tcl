# database and views
if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
}
read_db $::env(DB)
set views $::env(VIEWS)
set corners $::env(VIEW_CORNERS)
set modes $::env(VIEW_MODES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# view file reader
proc read_lines {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
        return {}
    }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    puts [format "%-34s %12d bytes" [file tail $path] [file size $path]]
    return $lines
}

# ports of the database
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } else {
        dict set signals [$bterm getName] [string tolower [$bterm getIoType]]
    }
}
set ports [lsort [concat [dict keys $signals] $supplies]]
puts "database: [dict size $signals] signal ports, supplies [lsort $supplies]"

# LEF abstract
set lef_pins {}
set width ""
set height ""
foreach line [read_lines $views/taikodrum.lef] {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set lef_pins $pin [string tolower $direction]
    }
    regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
}
set die [$block getDieArea]
if {$width != [$die dx] / double($dbu) || $height != [$die dy] / double($dbu)} {
    fail "taikodrum.lef is $width by $height um, the die [$die dx] by [$die dy] dbu"
}
if {[lsort [dict keys $lef_pins]] ne $ports} {
    fail "taikodrum.lef pins differ from the database ports"
}
dict for {pin direction} $signals {
    if {[dict exists $lef_pins $pin] && [dict get $lef_pins $pin] ne $direction} {
        fail "taikodrum.lef gives $pin as [dict get $lef_pins $pin]"
    }
}
puts "  [dict size $lef_pins] pins, $width by $height um"

# timing models, one a corner
set clock_to_output {}
foreach corner $corners {
    set lib_pins {}
    set pin ""
    set related ""
    set kind ""
    set voltage ""
    set temperature ""
    foreach line [read_lines $views/taikodrum_$corner.lib] {
        regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
        regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        } elseif {[regexp {^\s*(bus|cell|type)\s*\(} $line]} {
            set pin ""
        }
        if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ne ""} {
            dict set lib_pins $pin $direction
        }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> kind
        if {[regexp {^\s*cell_rise\(} $line]} {
            set rise 1
        }
        if {[info exists rise] && [regexp {^\s*values\("([-0-9.]+)} $line -> value]} {
            if {$related eq "raster_clk" && $kind eq "rising_edge"} {
                dict set clock_to_output $pin $corner $value
            }
            unset rise
        }
    }
    if {![regexp {_(\d)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees]} {
        error "corner $corner has no voltage and temperature in its name"
    }
    set expected_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
    if {$voltage eq "" || $voltage != "$volts.$decimals" || $temperature eq "" || $temperature != $expected_temperature} {
        fail "taikodrum_$corner.lib is characterized at '$voltage' V and '$temperature' C"
    }
    if {[lsort [dict keys $lib_pins]] ne [lsort [dict keys $signals]]} {
        fail "taikodrum_$corner.lib pins differ from the database's signal ports"
    }
    dict for {pin direction} $signals {
        if {[dict exists $lib_pins $pin] && [dict get $lib_pins $pin] ne $direction} {
            fail "taikodrum_$corner.lib gives $pin as [dict get $lib_pins $pin]"
        }
    }
    puts "  [dict size $lib_pins] pins, $voltage V, $temperature C"
}

# A corner that took another corner's delays shows up as clock to output out of order.
set ordered [lsort -command {apply {{a b} {
    expr {[string match slow* $a] ? -1 : [string match slow* $b] ? 1 : [string match typ* $a] ? -1 : 1}
}}} $corners]
set arcs 0
dict for {pin values} $clock_to_output {
    if {[dict size $values] != [llength $corners]} {
        fail "$pin has a raster_clk arc in [dict size $values] of [llength $corners] timing models"
        continue
    }
    set previous ""
    foreach corner $ordered {
        set value [dict get $values $corner]
        if {$previous ne "" && $value >= $previous} {
            fail "$pin: clock to output at $corner ($value ns) is not below the corner before ($previous ns)"
        }
        set previous $value
    }
    incr arcs
}
if {$arcs == 0} {
    fail "no raster_clk output arc in the timing models"
}
foreach pin {dac_d[0] frame_sync} {
    if {[dict exists $clock_to_output $pin] && [dict size [dict get $clock_to_output $pin]] == [llength $corners]} {
        puts "raster_clk to $pin at the smallest load: [join [lmap corner $ordered {format "%s %s ns" $corner [dict get $clock_to_output $pin $corner]}] {, }]"
    }
}

# Verilog netlists
foreach {name expected} [list taikodrum.v [lsort [dict keys $signals]] taikodrum_power.v $ports] {
    set declared {}
    set instances 0
    foreach line [read_lines $views/$name] {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction range port]} {
            lappend declared $port
        } elseif {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s+\(} $line -> cell] && $cell ne "module"} {
            incr instances
        }
    }
    set bits {}
    foreach port $expected {
        regsub {\[\d+\]$} $port {} port
        lappend bits $port
    }
    if {[lsort -unique $declared] ne [lsort -unique $bits]} {
        fail "$name ports differ from the database"
    }
    if {$instances == 0} {
        fail "$name has no instances"
    }
    puts "  [llength $declared] port declarations, $instances instances"
}

# parasitics and constraints
foreach corner $corners {
    set lines [read_lines $views/taikodrum_$corner.spef]
    if {[lsearch -regexp [lrange $lines 0 20] {^\*DESIGN\s+"taikodrum"}] < 0} {
        fail "taikodrum_$corner.spef is not for taikodrum"
    }
    puts "  [llength [lsearch -all -regexp $lines {^\*D_NET}]] nets"
}
foreach mode $modes {
    set lines [read_lines $views/taikodrum_$mode.sdc]
    set clocks [llength [lsearch -all -regexp $lines {^create_(generated_)?clock}]]
    if {$clocks == 0} {
        fail "taikodrum_$mode.sdc creates no clock"
    }
    puts "  $clocks clocks, [llength $lines] lines"
}
set gds $views/taikodrum.gds
if {![file exists $gds] || [file size $gds] == 0} {
    fail "$gds is missing or empty"
} else {
    puts [format "%-34s %12d bytes" [file tail $gds] [file size $gds]]
}

# read back by the tools
set before $failures
foreach view [concat [lmap corner $corners {list liberty taikodrum_$corner.lib}] {{lef taikodrum.lef}}] {
    lassign $view kind name
    utl::teeStringBegin
    set status [catch {read_$kind $views/$name} message]
    set text [utl::teeStringEnd]
    if {$status} {
        fail "$name does not read: $message"
    } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $text line]} {
        fail "$name: $line"
    }
}
set master [[ord::get_db] findMaster taikodrum]
if {$master eq "NULL" || [llength [$master getMTerms]] != [llength $ports]} {
    fail "taikodrum.lef does not read back as a macro with [llength $ports] pins"
}
if {$failures == $before} {
    puts "timing models and abstract read back"
}

# overall verdict
if {$failures} {
    error "$failures view checks failed"
}
puts "views pass"
