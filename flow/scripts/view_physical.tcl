set level $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)
read_db $::env(VIEW_DB)

# abstract
# Each occupied layer is blocked whole over the core, so the next level up
# routes over the block only above its supply pins.
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# netlists
# The timing netlist leaves out fill, decap and tap cells, as the final stage
# does. The power-aware one keeps them, since they are part of the supply.
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd $out/${level}_pg.v
