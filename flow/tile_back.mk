# TILE BACK END SETTINGS
TILE_BACK_THREADS_DEFAULT := 8
TILE_BACK_OPENROAD := openroad -no_init -no_splash -exit -threads $(TILE_BACK_THREADS_DEFAULT)

export TILE_BACK_THREADS  := $(TILE_BACK_THREADS_DEFAULT)
export TILE_CLOCK_FLAVOUR := SL
export TILE_SETUP_MARGIN  := 10
export TILE_HOLD_MARGIN   := 5
# Hold fell by 9 to 12 ps from the global route's repair to the extracted
# route (runs/11, runs/12). A 20 ps margin from the tree stage on made 5,845
# endpoints hold misses and stopped repair at its buffer cap (runs/12), so
# the margin stays at 5 ps there. The repair stage on extracted parasitics,
# whose reroute of 2,434 nets did not converge, repairs to 2 ps only.
TILE_ECO_HOLD_MARGIN      := 2
# Most of that fall is at the registers behind the input ports, whose budgets
# count from the register nearest the mean clock arrival, picked again in
# each session. A value here gives those registers' clock pins that much
# hold uncertainty (SI left out) while the tree stage repairs hold. At 20 ps
# the tree stage ended with setup +17.5 ps and 2.1% hold buffer area, but the
# global route stage's hold repair then stopped on an internal error of the
# incremental global route (GRT-0183, then GRT-0171 on a second try) in three
# runs (runs/13), so it is empty: the tile repairs with the SDC's alone.
export TILE_INPUT_HOLD_UNCERTAINTY :=

.PHONY: tile-cts tile-route tile-eco tile-leaf tile-hold tile-final

tile-cts: $(TILE_DIR)/5_cts.odb
tile-route: $(TILE_DIR)/6_route.odb
tile-eco: $(TILE_DIR)/6_eco.odb
tile-leaf: $(TILE_DIR)/6_leaf.odb
tile-hold: $(TILE_DIR)/6_hold.odb
tile-final: $(TILE_DIR)/6_final.gds

# Each stamp names the settings that its stage reads, so that an edit
# elsewhere in this file runs no stage again.
TILE_CTS_SETTINGS = threads=$(TILE_BACK_THREADS) flavour=$(TILE_CLOCK_FLAVOUR) layers=$(TILE_SIGNAL_MIN)-$(TILE_MAX_LAYER) \
                    setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) input_hold=$(TILE_INPUT_HOLD_UNCERTAINTY)

# CLOCK TREE AND TIMING REPAIR
$(TILE_DIR)/5_cts.stamp: FORCE | $(TILE_DIR)/4_place.odb
	$(call tile_stamp,$(TILE_DIR)/4_place.odb $(TILE_SDC) flow/common.tcl flow/scan.tcl flow/tile_cts.tcl flow/tile_cts_repair.tcl,$(TILE_CTS_SETTINGS))

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.stamp
	FLOW_CORNERS="slow fast" $(TILE_BACK_OPENROAD) -log $(TILE_DIR)/5_1_tree.log flow/tile_cts.tcl
	FLOW_CORNERS="slow fast" $(TILE_BACK_OPENROAD) -log $(TILE_DIR)/5_cts.log flow/tile_cts_repair.tcl

# GLOBAL AND DETAILED ROUTE
export TILE_CLOCK_MIN        := M4
# The first detailed route left 12,325 violations on M2 and M3 while M5 and M6
# stayed under 30% used, so the lower layers get more of their capacity held back.
export TILE_ROUTE_ADJUSTMENT := M2 0.45 M3 0.35 M4 0.2 M5 0.2 M6 0.2
export TILE_GRT_SETUP_FLOOR  := -20
export TILE_GRT_HOLD_FLOOR   := 0
# Empty lets the router run until it converges.
TILE_DRT_END_ITER ?=

TILE_STAGE_ENV = STAGE_DIR=$(TILE_DIR) STAGE_DESIGN=moe_tile STAGE_SDC=$(TILE_SDC) \
                 STAGE_THREADS=$(TILE_BACK_THREADS) STAGE_SIGNAL_LAYERS=$(TILE_SIGNAL_MIN)-$(TILE_MAX_LAYER) \
                 STAGE_CLOCK_LAYERS=$(TILE_CLOCK_MIN)-$(TILE_MAX_LAYER) \
                 STAGE_ROUTE_ADJUSTMENT="$(TILE_ROUTE_ADJUSTMENT)" \
                 STAGE_SETUP_MARGIN=$(TILE_SETUP_MARGIN) STAGE_HOLD_MARGIN=$(TILE_HOLD_MARGIN) \
                 STAGE_GRT_SETUP_FLOOR=$(TILE_GRT_SETUP_FLOOR) STAGE_GRT_HOLD_FLOOR=$(TILE_GRT_HOLD_FLOOR) \
                 STAGE_DRT_END_ITER=$(TILE_DRT_END_ITER)

TILE_ROUTE_SETTINGS = threads=$(TILE_BACK_THREADS) layers=$(TILE_SIGNAL_MIN)-$(TILE_MAX_LAYER) clock=$(TILE_CLOCK_MIN) \
                      adjustment=$(TILE_ROUTE_ADJUSTMENT) setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) \
                      floors=$(TILE_GRT_SETUP_FLOOR),$(TILE_GRT_HOLD_FLOOR) end_iter=$(TILE_DRT_END_ITER)

$(TILE_DIR)/6_route.stamp: FORCE | $(TILE_DIR)/5_cts.odb
	$(call tile_stamp,$(TILE_DIR)/5_cts.odb $(TILE_SDC) flow/common.tcl flow/route.tcl,$(TILE_ROUTE_SETTINGS))

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/6_route.stamp
	$(TILE_STAGE_ENV) FLOW_CORNERS="slow fast" $(TILE_BACK_OPENROAD) -log $(TILE_DIR)/6_route.log flow/route.tcl

# REPAIR ON EXTRACTED PARASITICS
# Sign-off read 38 scan enable pins up to 349 ps against the 320 ps limit after
# a route whose repair had met the limit on global route parasitics, so the
# repair on the extracted route aims 15% under each limit.
export TILE_ECO_SLEW_MARGIN := 15
TILE_ECO_THREADS := 8

$(TILE_DIR)/6_eco.stamp: FORCE | $(TILE_DIR)/6_route.odb
	$(call tile_stamp,$(TILE_DIR)/6_route.odb $(TILE_SDC) flow/common.tcl flow/drt.tcl flow/extract.tcl flow/eco.tcl,$(TILE_ECO_SLEW_MARGIN) $(TILE_SETUP_MARGIN) $(TILE_ECO_HOLD_MARGIN))

$(TILE_DIR)/6_eco.odb: $(TILE_DIR)/6_eco.stamp
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_eco_extract.log flow/extract.tcl
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) STAGE_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) STAGE_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) FLOW_CORNERS="slow fast" \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_eco.log flow/eco.tcl

# CLOCK LEAF SPLIT
# Sign-off's clock pin slew limit at the typical corner is 60 ps for ASAP7. A
# leaf whose slowest sink reads within 6 ps of it gets a copy of its driver
# for the sinks over 50 ps (flow/clock_leaf.tcl).
TILE_LEAF_LIMIT_PS  := 60
TILE_LEAF_MARGIN_PS := 6
TILE_LEAF_SPLIT_PS  := 50

$(TILE_DIR)/6_leaf.stamp: FORCE | $(TILE_DIR)/6_eco.odb
	$(call tile_stamp,$(TILE_DIR)/6_eco.odb $(TILE_SDC) flow/common.tcl flow/drt.tcl flow/extract.tcl flow/clock_leaf.tcl,$(TILE_LEAF_LIMIT_PS) $(TILE_LEAF_MARGIN_PS) $(TILE_LEAF_SPLIT_PS) $(TILE_ECO_THREADS))

$(TILE_DIR)/6_leaf.odb: $(TILE_DIR)/6_leaf.stamp
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) STAGE_ROUTED_DB=6_eco.odb STAGE_EXTRACT_SPEF=6_leaf_input.spef \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_leaf_extract.log flow/extract.tcl
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) FLOW_CORNERS=typical \
	STAGE_LEAF_LIMIT_PS=$(TILE_LEAF_LIMIT_PS) STAGE_LEAF_MARGIN_PS=$(TILE_LEAF_MARGIN_PS) STAGE_LEAF_SPLIT_PS=$(TILE_LEAF_SPLIT_PS) \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_leaf.log flow/clock_leaf.tcl

# HOLD REPAIR AFTER THE SPLIT
# A copy drives fewer sinks than its leaf's driver did, so their clock came
# earlier, and two scan shift paths launched there missed hold at FF by 3.1
# and 0.5 ps in the finish report (runs/15). The repair stage runs once more
# on the split route, with a hold margin of 1 ps.
TILE_SPLIT_HOLD_MARGIN := 1

$(TILE_DIR)/6_hold.stamp: FORCE | $(TILE_DIR)/6_leaf.odb
	$(call tile_stamp,$(TILE_DIR)/6_leaf.odb $(TILE_SDC) flow/common.tcl flow/drt.tcl flow/extract.tcl flow/eco.tcl,$(TILE_ECO_SLEW_MARGIN) $(TILE_SETUP_MARGIN) $(TILE_SPLIT_HOLD_MARGIN) $(TILE_ECO_THREADS))

$(TILE_DIR)/6_hold.odb: $(TILE_DIR)/6_hold.stamp
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) STAGE_ROUTED_DB=6_leaf.odb STAGE_EXTRACT_SPEF=6_hold_input.spef \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_hold_extract.log flow/extract.tcl
	$(TILE_STAGE_ENV) STAGE_THREADS=$(TILE_ECO_THREADS) STAGE_ROUTED_DB=6_leaf.odb STAGE_ECO_OUT=6_hold \
	STAGE_ECO_SLEW_MARGIN=$(TILE_ECO_SLEW_MARGIN) STAGE_HOLD_MARGIN=$(TILE_SPLIT_HOLD_MARGIN) FLOW_CORNERS="slow fast" \
	openroad -no_init -no_splash -exit -threads $(TILE_ECO_THREADS) -log $(TILE_DIR)/6_hold.log flow/eco.tcl

# FILL, FINAL DATABASE AND GDS
$(TILE_DIR)/6_final.stamp: FORCE | $(TILE_DIR)/6_hold.odb
	$(call tile_stamp,$(TILE_DIR)/6_hold.odb $(TILE_SDC) flow/common.tcl flow/finish.tcl,threads=$(TILE_BACK_THREADS))

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.stamp
	$(TILE_STAGE_ENV) STAGE_FINISH_DB=6_hold.odb FLOW_CORNERS="slow fast" $(TILE_BACK_OPENROAD) -log $(TILE_DIR)/6_final.log flow/finish.tcl

$(TILE_DIR)/6_final.odb $(TILE_DIR)/6_final.spef $(TILE_DIR)/6_final.v: $(TILE_DIR)/6_final.gds ;
