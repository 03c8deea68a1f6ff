# Unit tests of the arithmetic units and the tile, with both lane counts

UNIT_DIR := build/lane
UNIT_PYTHON ?= python3
UNIT_RTL := rtl/abe_fp_add.sv rtl/abe_fp_mul.sv rtl/abe_exp2.sv rtl/abe_clock_gate.sv rtl/abe_lane.sv rtl/abe_tile.sv
UNIT_CELLS := tb/cells/ICGx1_ASAP7_75t_R.v
UNIT_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -j 4

.PHONY: unit unit-vectors

unit: $(UNIT_DIR)/arith.hex $(UNIT_DIR)/arith/Vabe_arith_unit_tb $(UNIT_DIR)/tile1/Vabe_tile_unit_tb $(UNIT_DIR)/tile2/Vabe_tile_unit_tb
	$(UNIT_DIR)/arith/Vabe_arith_unit_tb +arith=$(UNIT_DIR)/arith.hex
	$(UNIT_DIR)/tile2/Vabe_tile_unit_tb +tile=$(UNIT_DIR)/tile.hex
	$(UNIT_DIR)/tile1/Vabe_tile_unit_tb +tile=$(UNIT_DIR)/tile.hex

unit-vectors: $(UNIT_DIR)/arith.hex

$(UNIT_DIR)/arith.hex $(UNIT_DIR)/tile.hex &: model/gen_vectors.py model/abe_model.py model/exp2_table.py
	$(UNIT_PYTHON) model/gen_vectors.py --out $(UNIT_DIR) --seed 1

# Tests of each lane count use a copy of the package with LANES changed
$(UNIT_DIR)/lanes%/abe_pkg.sv: rtl/abe_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = [12];/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

$(UNIT_DIR)/arith/Vabe_arith_unit_tb: rtl/abe_pkg.sv $(UNIT_RTL) $(UNIT_CELLS) tb/unit/abe_arith_unit_tb.sv
	$(UNIT_VERILATOR) --top-module abe_arith_unit_tb -Mdir $(@D) $^

$(UNIT_DIR)/tile%/Vabe_tile_unit_tb: $(UNIT_DIR)/lanes%/abe_pkg.sv $(UNIT_RTL) $(UNIT_CELLS) tb/unit/abe_tile_unit_tb.sv
	$(UNIT_VERILATOR) --top-module abe_tile_unit_tb -Mdir $(@D) $^
