foreach name {DEF_FILE NETLIST_FILE TECH_LEF CELL_LEF MACRO_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "layout_netlist.tcl: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

write_verilog $::env(NETLIST_FILE)
