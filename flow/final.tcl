source flow/open.tcl

set stage final
set block [ord::get_db_block]

# filler in every gap of the rows, then every supply pin on its net
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# the database, DEF and netlist, written before extraction, which drops the router's patches
write_db $env(STAGE_OUT)
write_def [file rootname $env(STAGE_OUT)].def
write_verilog -remove_cells $env(FILL_CELLS) [file rootname $env(STAGE_OUT)].v

extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $env(STAGE_OUT)].spef
read_spef [file rootname $env(STAGE_OUT)].spef
source flow/report.tcl
