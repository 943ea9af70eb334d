# Netlist of a routed level for LVS: supplies, fillers, taps and decaps kept

read_db $::env(FINAL_DB)
write_verilog -include_pwr_gnd $::env(VIEW_LVS_NETLIST)
