source flow/settings.tcl
source flow/common.tcl
read_db $::env(VIEW_DB)

# Every layer that the block uses is closed over the whole die, so the chip routes over it on M8 and M9 alone
# and reaches the supplies through the M7 pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/ddnp.lef
write_verilog -remove_cells [concat $filler_cells $tap_master [dict keys $decap_cells]] $::env(OUT_DIR)/ddnp.v

# The decaps hold transistors, so the netlist for layout-versus-schematic at the chip keeps them and the taps.
write_verilog -remove_cells $filler_cells $::env(OUT_DIR)/ddnp_lvs.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/ddnp.spef
