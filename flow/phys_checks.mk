# PHYSICAL AND FLAT TIMING CHECKS
PHYS_DIR     := build/physchk
PHYS_TOOL    := openroad -no_init -no_splash -exit -threads 4
PHYS_STA     := sta -no_init -no_splash -exit -threads 4
PHYS_TIME     = /usr/bin/time -f "%e s, %M kB" -o $(PHYS_DIR)/$@.time

# Final views of both levels
PHYS_TILE           := moe_tile
PHYS_TOP            := sapphirine_moe
PHYS_TILE_DB        := build/moe_tile/6_final.odb
PHYS_TILE_NETLIST   := build/moe_tile/6_final.v
PHYS_TILE_SPEF_SLOW := build/moe_tile/6_final.spef
PHYS_TILE_SPEF_FAST := build/moe_tile/6_final.spef
PHYS_TOP_DB         := build/sapphirine_moe/6_final.odb
PHYS_TOP_NETLIST    := build/sapphirine_moe/6_final.v
PHYS_TOP_SPEF_SLOW  := build/sapphirine_moe/6_final.spef
PHYS_TOP_SPEF_FAST  := build/sapphirine_moe/6_final.spef
PHYS_TOP_SDC        := constraints/sapphirine_moe_func.sdc
PHYS_TILE_REPORT    := build/signoff/moe_tile/report.json
PHYS_TOP_REPORT     := build/signoff/sapphirine_moe/report.json

# Each SDC whose clock-path slew is measured, with the level that it constrains
PHYS_SLEW_MODES := moe_tile:constraints/moe_tile_func.sdc moe_tile:constraints/moe_tile_shift.sdc \
                   sapphirine_moe:constraints/sapphirine_moe_func.sdc sapphirine_moe:constraints/sapphirine_moe_shift.sdc

# Limits
PHYS_INSERTION_MAX     := 595
PHYS_SKEW_MAX          := 100
PHYS_ADJACENT_SKEW_MAX := 20
PHYS_SLVT_MAX          := 0.28
PHYS_UTILIZATION_MAX   := $(TILE_UTILIZATION)
PHYS_CHANNEL_MAX       := 10
PHYS_WIRE_ALLOWANCE    := 2
PHYS_HOLD_MAX          := 0.08
PHYS_IR_TOTAL_MAX      := 3.0
PHYS_CHAIN_TILES       := 8

PHYS_FLAT_ENV = CHECK_TOP=$(PHYS_TOP) CHECK_TILE=$(PHYS_TILE) CHECK_TOP_NETLIST=$(PHYS_TOP_NETLIST) \
                CHECK_TILE_NETLIST=$(PHYS_TILE_NETLIST) CHECK_CHAIN_TILES=$(PHYS_CHAIN_TILES)

# A missing input gets a FAIL line of its own, not only the tool's error.
define phys_inputs
	@mkdir -p $(PHYS_DIR)
	@for file in $(1); do \
	  test -f $$file || { echo "FAIL $@: $$file is missing"; exit 1; }; \
	done
endef

PHYS_CHECKS := phys-vt-share-tile phys-vt-share-top phys-hold-buffers-tile phys-hold-buffers-top \
               phys-utilization phys-utilization-overfill phys-channels phys-chain-wires phys-ir-split phys-clock-tree \
               phys-clock-slew phys-flat-timing-slow phys-flat-timing-fast

.PHONY: physical-checks $(PHYS_CHECKS) phys-vt-share phys-hold-buffers phys-flat-timing

# Every check runs, one at a time because the flat sessions take about 11 GB
# each, and the target fails at the end if any of them failed.
physical-checks:
	@failed=""; \
	for check in $(PHYS_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL physical-checks:$$failed"; exit 1; fi; \
	echo "PASS physical-checks"

# CELLS AND AREA
phys-vt-share: phys-vt-share-tile phys-vt-share-top
phys-hold-buffers: phys-hold-buffers-tile phys-hold-buffers-top

phys-vt-share-tile phys-hold-buffers-tile: PHYS_LEVEL_DB = $(PHYS_TILE_DB)
phys-vt-share-top phys-hold-buffers-top: PHYS_LEVEL_DB = $(PHYS_TOP_DB)

phys-vt-share-tile phys-vt-share-top: phys-vt-share-%:
	$(call phys_inputs,$(PHYS_LEVEL_DB))
	set -o pipefail; CHECK_DB=$(PHYS_LEVEL_DB) CHECK_SLVT_MAX=$(PHYS_SLVT_MAX) \
	  $(PHYS_TOOL) flow/checks/vt_share.tcl | tee $(PHYS_DIR)/vt_share_$*.log

phys-hold-buffers-tile phys-hold-buffers-top: phys-hold-buffers-%:
	$(call phys_inputs,$(PHYS_LEVEL_DB))
	set -o pipefail; CHECK_DB=$(PHYS_LEVEL_DB) CHECK_HOLD_MAX=$(PHYS_HOLD_MAX) \
	  $(PHYS_TOOL) flow/checks/hold_buffers.tcl | tee $(PHYS_DIR)/hold_buffers_$*.log

phys-utilization:
	$(call phys_inputs,$(PHYS_TILE_DB))
	set -o pipefail; CHECK_DB=$(PHYS_TILE_DB) CHECK_UTILIZATION_MAX=$(PHYS_UTILIZATION_MAX) \
	  $(PHYS_TOOL) flow/checks/utilization.tcl | tee $(PHYS_DIR)/utilization.log

# The same check on a copy of the tile filled one point over the limit must fail.
phys-utilization-overfill:
	$(call phys_inputs,$(PHYS_TILE_DB))
	CHECK_DB=$(PHYS_TILE_DB) CHECK_UTILIZATION_MAX=$(PHYS_UTILIZATION_MAX) \
	  CHECK_OUT=$(PHYS_DIR)/utilization_overfill.odb $(PHYS_TOOL) flow/checks/utilization_overfill.tcl
	@CHECK_DB=$(PHYS_DIR)/utilization_overfill.odb CHECK_UTILIZATION_MAX=$(PHYS_UTILIZATION_MAX) \
	  $(PHYS_TOOL) flow/checks/utilization.tcl > $(PHYS_DIR)/utilization_overfill.log 2>&1; \
	status=$$?; cat $(PHYS_DIR)/utilization_overfill.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL utilization" $(PHYS_DIR)/utilization_overfill.log; then \
	  echo "PASS phys-utilization-overfill: the check fails on the overfilled tile"; \
	else echo "FAIL phys-utilization-overfill: the check did not fail on the overfilled tile"; exit 1; fi

# TILE PLACEMENT AND CHANNEL CROSSINGS
phys-channels:
	$(call phys_inputs,$(PHYS_TOP_DB))
	set -o pipefail; CHECK_DB=$(PHYS_TOP_DB) CHECK_CHANNEL_MAX=$(PHYS_CHANNEL_MAX) \
	  $(PHYS_TOOL) flow/checks/channels.tcl | tee $(PHYS_DIR)/channels.log

phys-chain-wires:
	$(call phys_inputs,$(PHYS_TOP_DB))
	set -o pipefail; CHECK_DB=$(PHYS_TOP_DB) CHECK_WIRE_ALLOWANCE=$(PHYS_WIRE_ALLOWANCE) \
	  $(PHYS_TOOL) flow/checks/chain_wires.tcl | tee $(PHYS_DIR)/chain_wires.log

# IR DROP OF BOTH LEVELS
phys-ir-split:
	$(call phys_inputs,$(PHYS_TILE_REPORT) $(PHYS_TOP_REPORT) $(PHYS_TILE_DB) $(PHYS_TOP_DB))
	set -o pipefail; python3 flow/checks/ir_split.py --tile $(PHYS_TILE_REPORT) --top $(PHYS_TOP_REPORT) \
	  --tile-odb $(PHYS_TILE_DB) --top-odb $(PHYS_TOP_DB) --limit $(PHYS_IR_TOTAL_MAX) | tee $(PHYS_DIR)/ir_split.log

# CLOCK TREE, FLAT
phys-clock-tree:
	$(call phys_inputs,$(PHYS_TOP_NETLIST) $(PHYS_TILE_NETLIST) $(PHYS_TOP_SPEF_SLOW) $(PHYS_TILE_SPEF_SLOW))
	set -o pipefail; $(PHYS_FLAT_ENV) CHECK_CORNER=slow CHECK_SDC=$(PHYS_TOP_SDC) \
	  CHECK_TOP_SPEF=$(PHYS_TOP_SPEF_SLOW) CHECK_TILE_SPEF=$(PHYS_TILE_SPEF_SLOW) CHECK_TILE_CLOCK=clk \
	  CHECK_INSERTION_MAX=$(PHYS_INSERTION_MAX) CHECK_SKEW_MAX=$(PHYS_SKEW_MAX) \
	  CHECK_ADJACENT_SKEW_MAX=$(PHYS_ADJACENT_SKEW_MAX) \
	  $(PHYS_TIME) $(PHYS_STA) flow/checks/clock_tree.tcl | tee $(PHYS_DIR)/clock_tree.log

# Each SDC is read at both corners. The tile's SDCs are read on the tile
# alone, the top's on the flat design.
phys-clock-slew:
	@mkdir -p $(PHYS_DIR)
	@set -o pipefail; failed=0; \
	for entry in $(PHYS_SLEW_MODES); do \
	  level=$${entry%%:*}; sdc=$${entry#*:}; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then tile_spef=$(PHYS_TILE_SPEF_SLOW); top_spef=$(PHYS_TOP_SPEF_SLOW); \
	    else tile_spef=$(PHYS_TILE_SPEF_FAST); top_spef=$(PHYS_TOP_SPEF_FAST); fi; \
	    $(PHYS_FLAT_ENV) CHECK_TOP=$$level CHECK_CORNER=$$corner CHECK_SDC=$$sdc \
	      CHECK_TOP_SPEF=$$top_spef CHECK_TILE_SPEF=$$tile_spef \
	      $(PHYS_STA) flow/checks/clock_slew.tcl | tee $(PHYS_DIR)/clock_slew_$${level}_$$(basename $$sdc .sdc)_$$corner.log \
	      || failed=1; \
	  done; \
	done; \
	exit $$failed

# TILE-TO-TILE TIMING, FLAT
phys-flat-timing: phys-flat-timing-slow phys-flat-timing-fast

phys-flat-timing-slow: PHYS_CORNER_TOP_SPEF = $(PHYS_TOP_SPEF_SLOW)
phys-flat-timing-slow: PHYS_CORNER_TILE_SPEF = $(PHYS_TILE_SPEF_SLOW)
phys-flat-timing-fast: PHYS_CORNER_TOP_SPEF = $(PHYS_TOP_SPEF_FAST)
phys-flat-timing-fast: PHYS_CORNER_TILE_SPEF = $(PHYS_TILE_SPEF_FAST)

phys-flat-timing-slow phys-flat-timing-fast: phys-flat-timing-%:
	$(call phys_inputs,$(PHYS_TOP_NETLIST) $(PHYS_TILE_NETLIST) $(PHYS_CORNER_TOP_SPEF) $(PHYS_CORNER_TILE_SPEF))
	set -o pipefail; $(PHYS_FLAT_ENV) CHECK_CORNER=$* CHECK_SDC=$(PHYS_TOP_SDC) \
	  CHECK_TOP_SPEF=$(PHYS_CORNER_TOP_SPEF) CHECK_TILE_SPEF=$(PHYS_CORNER_TILE_SPEF) \
	  CHECK_REPORT=$(PHYS_DIR)/flat_timing_$*.rpt \
	  $(PHYS_TIME) $(PHYS_STA) flow/checks/flat_timing.tcl | tee $(PHYS_DIR)/flat_timing_$*.log
