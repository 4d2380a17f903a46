if {![file readable $::env(DB)]} {
    error "no database $::env(DB)"
}
read_db $::env(DB)

# physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(bondpad|sg13g2_fill|sg13g2_decap|sg13g2_Filler|sg13g2_Corner)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
