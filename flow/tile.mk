# TILE FLOW SETTINGS
TILE_DIR     := build/moe_tile
TILE_ROWS    ?= 8
TILE_THREADS := 4
TILE_RTL     := rtl/moe_pkg.sv rtl/moe_clock_gate.sv rtl/tile_chain_slice.sv \
                rtl/tile_request_queue.sv rtl/tile_weight_store.sv rtl/tile_adder_tree.sv \
                rtl/tile_accumulator.sv rtl/tile_drain.sv rtl/moe_tile.sv
TILE_SDC     := constraints/moe_tile_func.sdc
OPENROAD     := openroad -no_init -no_splash -exit -threads $(TILE_THREADS)

export FLOW_HOME
export TILE_DIR
export TILE_SDC
export TILE_UTILIZATION  := 0.58
# Routed cell area over scan netlist area in the first routed tile (5,147.5
# against 4,715.6 um2), so that the routed tile meets the utilization target.
export TILE_ROUTE_GROWTH := 1.0916
# At 0.70 the accumulator columns reached 86 to 94% in 5 um bins after the
# clock tree, against 55 to 80% elsewhere (runs/11).
export TILE_PLACE_DENSITY := 0.62
export TILE_MIN_LAYER    := M1
export TILE_MAX_LAYER    := M6
export TILE_SIGNAL_MIN   := M2
export TILE_EDGE_LAYERS  := M4 M6
export TILE_NORTH_LAYER  := M5
export TILE_SOUTH_LAYER  := M5
export TILE_SUPPLY_LAYER := M6
export TILE_SLVT_MAX     := 0.28

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so make reruns a stage on new content and never on a new file date.
define tile_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-check tile-counts FORCE
FORCE:

tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-place: $(TILE_DIR)/4_place.odb tile-check

# SYNTHESIS
$(TILE_DIR)/1_synth.stamp: FORCE
	$(call tile_stamp,$(TILE_RTL) flow/synth.tcl flow/tile.mk,ROWS=$(TILE_ROWS))

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.stamp
	DESIGN=moe_tile RTL_FILES="$(TILE_RTL)" SYNTH_PARAMS="ROWS=$(TILE_ROWS)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_DIR)/reports \
	yosys -q -l $(TILE_DIR)/1_synth.log -c flow/synth.tcl
	grep -E "cells$$|Chip area" $(TILE_DIR)/reports/synth_stat.txt | tail -2

# Cell counts of the first synthesis at each accepted ROWS value
tile-counts:
	@for rows in 6 7 8; do \
	  mkdir -p $(TILE_DIR)/rows$$rows; \
	  DESIGN=moe_tile RTL_FILES="$(TILE_RTL)" SYNTH_PARAMS="ROWS=$$rows" \
	  SYNTH_NETLIST=$(TILE_DIR)/rows$$rows/1_synth.v SYNTH_REPORTS=$(TILE_DIR)/rows$$rows \
	  yosys -q -l $(TILE_DIR)/rows$$rows/1_synth.log -c flow/synth.tcl || exit 1; \
	  echo "ROWS $$rows: $$(grep -E 'cells$$' $(TILE_DIR)/rows$$rows/synth_stat.txt | tail -1)"; \
	done

# FLOORPLAN
$(TILE_DIR)/2_floorplan.stamp: FORCE | $(TILE_DIR)/1_synth.v
	$(call tile_stamp,$(TILE_DIR)/1_synth.v $(TILE_SDC) flow/common.tcl flow/tile_floorplan.tcl flow/tile.mk,)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.stamp
	$(OPENROAD) -log $(TILE_DIR)/2_floorplan.log flow/tile_floorplan.tcl

# POWER GRID
$(TILE_DIR)/3_pdn.stamp: FORCE | $(TILE_DIR)/2_floorplan.odb
	$(call tile_stamp,$(TILE_DIR)/2_floorplan.odb flow/common.tcl flow/tile_pdn.tcl flow/tile.mk,)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.stamp
	$(OPENROAD) -log $(TILE_DIR)/3_pdn.log flow/tile_pdn.tcl

# PLACEMENT
$(TILE_DIR)/4_place.stamp: FORCE | $(TILE_DIR)/3_pdn.odb
	$(call tile_stamp,$(TILE_DIR)/3_pdn.odb $(TILE_SDC) flow/common.tcl flow/tile_place.tcl flow/tile.mk,)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.stamp
	$(OPENROAD) -log $(TILE_DIR)/4_place.log flow/tile_place.tcl

tile-check: $(TILE_DIR)/4_place.odb
	$(OPENROAD) -log $(TILE_DIR)/check_floorplan.log flow/check_tile_floorplan.tcl
