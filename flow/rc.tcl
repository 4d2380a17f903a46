# local scope
apply {{} {
    # cut resistances from the technology LEF, since the platform's setRC.tcl has a tenth of them
    set tech_lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    set cut_ohms [dict create]
    set layer ""
    set type ""
    while {[gets $tech_lef line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
            set type ""
        } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type]} {
        } elseif {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} {
            dict set cut_ohms $layer $ohms
        }
    }
    close $tech_lef
    foreach cut {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $cut_ohms $cut]} {
            error "no resistance for $cut in the technology LEF"
        }
    }

    # OpenRCX reads cut resistance from the database, which set_layer_rc -corner does not write
    dict for {cut ohms} $cut_ohms {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }

    # Layer values are fitted to sign-off's slow-corner extraction, coupling and its 1.12 included,
    # so the fast corner takes 0.88/1.12 of the capacitance. Resistance is nominal at every corner.
    set slow_layer_rc {
        Metal1 {6.91e-4 1.26e-4}
        Metal2 {4.37e-4 1.42e-4}
        Metal3 {4.45e-4 1.49e-4}
        Metal4 {4.38e-4 1.75e-4}
        Metal5 {4.42e-4 2.25e-4}
    }

    # The placement estimate sees neither vias nor detours, so its values are sign-off's R and C of
    # the nets routed over 200 um, per um of their Steiner trees.
    set slow_wire_rc {
        signal {1.32e-3 2.09e-4}
        clock  {1.23e-3 2.02e-4}
    }

    # per-corner values
    set capacitance_scale {slow 1.0 fast 0.7857}
    set rc_corners [expr {[info exists ::corners] ? $::corners : {slow}}]
    foreach corner $rc_corners {
        set corner_option [expr {[info exists ::corners] ? [list -corner $corner] : {}}]
        set scale [dict get $capacitance_scale $corner]
        dict for {layer rc} $slow_layer_rc {
            lassign $rc resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
        }
        dict for {cut ohms} $cut_ohms {
            set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}] {*}$corner_option
        }
        dict for {kind rc} $slow_wire_rc {
            lassign $rc resistance capacitance
            set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
        }
    }
}}
