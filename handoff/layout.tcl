foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DATABASE)

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# netlist without fill cells
write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $::env(HANDOFF_NETLIST)
