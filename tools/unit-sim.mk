# Unit tests of the arithmetic units and the tile in Poppy, four-state
# Needs the variables and vector rules of tb/unit/unit.mk.

UNIT_SIM := poppy sim --threads 1 --seed 1

.PHONY: unit-sim

unit-sim: $(UNIT_DIR)/arith.hex $(UNIT_DIR)/lanes1/abe_pkg.sv $(UNIT_DIR)/lanes2/abe_pkg.sv
	$(UNIT_SIM) --top abe_arith_unit_tb rtl/abe_pkg.sv $(UNIT_RTL) $(UNIT_CELLS) tb/unit/abe_arith_unit_tb.sv +arith=$(UNIT_DIR)/arith.hex
	$(UNIT_SIM) --top abe_tile_unit_tb $(UNIT_DIR)/lanes2/abe_pkg.sv $(UNIT_RTL) $(UNIT_CELLS) tb/unit/abe_tile_unit_tb.sv +tile=$(UNIT_DIR)/tile.hex
	$(UNIT_SIM) --top abe_tile_unit_tb $(UNIT_DIR)/lanes1/abe_pkg.sv $(UNIT_RTL) $(UNIT_CELLS) tb/unit/abe_tile_unit_tb.sv +tile=$(UNIT_DIR)/tile.hex
