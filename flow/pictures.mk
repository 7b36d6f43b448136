# layout pictures for the README, drawn from the final databases
PICTURES := runs/pictures
PICTURES_WORK ?= $(BUILD)/pictures
PICTURES_STAMPS := $(PICTURES_WORK)/stamps
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
PICTURE_WIDTH := 1000
PICTURE_SCRIPTS := flow/pictures/layout_items.py flow/pictures/draw_scene.py

# the repaired tile, or the closed tile until the repair is built
TILE_UNITS_DB ?= $(if $(wildcard $(BUILD)/eco/tile/8_ir.odb),$(BUILD)/eco/tile/8_ir.odb,$(BUILD)/tile/7_eco.odb)
TOP_PICTURE_DB ?= $(BUILD)/eco/top/8_ir.odb
# straps absent from this database are marked as the repair's
TOP_PICTURE_REFERENCE ?= $(BUILD)/top/7_eco.odb

# The databases are named by absolute path, which no rule of the flow
# matches, so that no flow stage is rebuilt from here. A missing one is left
# to the script, which fails on it.
picture_input = $(wildcard $(abspath $(1)))

.PHONY: tile-units-picture top-repaired-picture pictures-case

$(PICTURES_WORK) $(PICTURES_STAMPS):
	mkdir -p $@

# tile units
$(PICTURES_STAMPS)/tile_units.sha: $(call picture_input,$(TILE_UNITS_DB)) flow/pictures/unit_map.py $(PICTURE_SCRIPTS) FORCE | $(PICTURES_STAMPS)
	$(call stamp,$(TILE_UNITS_DB) $(PICTURE_WIDTH))

$(PICTURES)/tile_units.png: $(PICTURES_STAMPS)/tile_units.sha
	$(call logged,$(ODB_PYTHON) flow/pictures/unit_map.py $(TILE_UNITS_DB) $(PICTURES_WORK)/tile_units.json \
	  --table $(PICTURES_WORK)/tile_units.txt,$(PICTURES_WORK)/tile_units.log)
	cat $(PICTURES_WORK)/tile_units.txt
	$(KLAYOUT_PYTHON) flow/pictures/draw_scene.py $(PICTURES_WORK)/tile_units.json $@.tmp.png --width $(PICTURE_WIDTH) \
	  --note "drawn by make tile-units-picture (flow/pictures.mk)"
	mv $@.tmp.png $@

tile-units-picture: $(PICTURES)/tile_units.png

# top after the supply grid repair
$(PICTURES_STAMPS)/top_repaired.sha: $(call picture_input,$(TOP_PICTURE_DB) $(TOP_PICTURE_REFERENCE)) \
  flow/pictures/top_map.py $(PICTURE_SCRIPTS) FORCE | $(PICTURES_STAMPS)
	$(call stamp,$(TOP_PICTURE_DB) $(TOP_PICTURE_REFERENCE) $(PICTURE_WIDTH))

$(PICTURES)/top_repaired.png: $(PICTURES_STAMPS)/top_repaired.sha
	$(call logged,$(ODB_PYTHON) flow/pictures/top_map.py $(TOP_PICTURE_DB) $(PICTURES_WORK)/top_repaired.json \
	  --reference $(TOP_PICTURE_REFERENCE) --table $(PICTURES_WORK)/top_repaired.txt,$(PICTURES_WORK)/top_repaired.log)
	cat $(PICTURES_WORK)/top_repaired.txt
	$(KLAYOUT_PYTHON) flow/pictures/draw_scene.py $(PICTURES_WORK)/top_repaired.json $@.tmp.png --width $(PICTURE_WIDTH) \
	  --note "drawn by make top-repaired-picture (flow/pictures.mk)"
	mv $@.tmp.png $@

top-repaired-picture: $(PICTURES)/top_repaired.png

# each picture script on a bad input
PICTURES_CASES := $(PICTURES_WORK)/cases
pictures_expect_failure = if $(2) > $(PICTURES_CASES)/$(1).log 2>&1; then \
    echo "case $(1): the script passed"; exit 1; \
  elif grep -q '$(3)' $(PICTURES_CASES)/$(1).log; then \
    echo "case $(1): fails as it should ($(3))"; \
  else \
    echo "case $(1): failed for another reason, see $(PICTURES_CASES)/$(1).log"; exit 1; \
  fi

pictures-case: $(call picture_input,$(TILE_UNITS_DB) $(TOP_PICTURE_DB))
	mkdir -p $(PICTURES_CASES)
	for kind in bare dieless empty; do \
	  $(ODB_PYTHON) flow/pictures/case_db.py $$kind $(PICTURES_CASES)/$$kind.odb; \
	done
	$(ODB_PYTHON) flow/pictures/case_db.py physical $(PICTURES_CASES)/physical.odb --source $(TILE_UNITS_DB)
	@$(call pictures_expect_failure,missing_database,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/missing.odb $(PICTURES_CASES)/missing.json,UNIT-MAP FAIL: no database)
	@$(call pictures_expect_failure,no_block,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/bare.odb $(PICTURES_CASES)/bare.json,UNIT-MAP FAIL: .* holds no block)
	@$(call pictures_expect_failure,no_die,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/dieless.odb $(PICTURES_CASES)/dieless.json,UNIT-MAP FAIL: .* has no die area)
	@$(call pictures_expect_failure,no_instances,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/empty.odb $(PICTURES_CASES)/empty.json,UNIT-MAP FAIL: .* has no instances)
	@$(call pictures_expect_failure,no_unit,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/physical.odb $(PICTURES_CASES)/physical.json,UNIT-MAP FAIL: .* no cell belongs to a known unit)
	@$(call pictures_expect_failure,no_tile_straps,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(TILE_UNITS_DB) $(PICTURES_CASES)/no_straps.json --straps M9,UNIT-MAP FAIL: .* no supply strap on M9)
	@$(call pictures_expect_failure,top_without_tiles,$(ODB_PYTHON) flow/pictures/top_map.py \
	  $(TILE_UNITS_DB) $(PICTURES_CASES)/tile_as_top.json,TOP-MAP FAIL: .* has no block instance)
	@$(call pictures_expect_failure,no_top_straps,$(ODB_PYTHON) flow/pictures/top_map.py \
	  $(TOP_PICTURE_DB) $(PICTURES_CASES)/no_straps.json --strap-layer M4,TOP-MAP FAIL: .* has no supply strap on M4)
	@$(call pictures_expect_failure,empty_reference,$(ODB_PYTHON) flow/pictures/top_map.py \
	  $(TOP_PICTURE_DB) $(PICTURES_CASES)/empty_reference.json --reference $(PICTURES_CASES)/empty.odb,TOP-MAP FAIL: .* has no instances)
	@$(call pictures_expect_failure,reference_without_straps,$(ODB_PYTHON) flow/pictures/top_map.py \
	  $(TOP_PICTURE_DB) $(PICTURES_CASES)/tile_reference.json --reference $(TILE_UNITS_DB),TOP-MAP FAIL: .* has no supply strap on M7)
	echo 'not a database' > $(PICTURES_CASES)/text.odb
	@$(call pictures_expect_failure,not_a_database,$(ODB_PYTHON) flow/pictures/unit_map.py \
	  $(PICTURES_CASES)/text.odb $(PICTURES_CASES)/text.json,not an OpenDB Database)
	echo '{"title": "cut short",' > $(PICTURES_CASES)/cut_short.json
	@$(call pictures_expect_failure,unreadable_scene,$(KLAYOUT_PYTHON) flow/pictures/draw_scene.py \
	  $(PICTURES_CASES)/cut_short.json $(PICTURES_CASES)/cut_short.png,DRAW-SCENE FAIL: .*cut_short.json: Expecting)
	echo '{"title": "no layers"}' > $(PICTURES_CASES)/no_layers.json
	@$(call pictures_expect_failure,no_layers,$(KLAYOUT_PYTHON) flow/pictures/draw_scene.py \
	  $(PICTURES_CASES)/no_layers.json $(PICTURES_CASES)/no_layers.png,DRAW-SCENE FAIL: .* has no die)
	echo '{"title": "empty", "die": [0, 0, 10, 10], "layers": [{"name": "cells", "color": "#000000", "boxes": []}], "legend": ["cells"]}' \
	  > $(PICTURES_CASES)/no_shapes.json
	@$(call pictures_expect_failure,no_shapes,$(KLAYOUT_PYTHON) flow/pictures/draw_scene.py \
	  $(PICTURES_CASES)/no_shapes.json $(PICTURES_CASES)/no_shapes.png,DRAW-SCENE FAIL: .* has no shapes)
