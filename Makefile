# Landler-IRC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

include flow/Makefile.top
include scripts/Makefile.checks

.PHONY: all cases model-check function ci

all: tile-place

# Regenerate the bench cases from the model
cases:
	$(PYTHON) model/gen_cases.py

# Check the reference model
model-check:
	$(PYTHON) model/check_model.py

# Run the bench on the RTL through sign-off
function:
	signoff run signoff/irc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-function/irc_top

# Run what continuous integration runs
ci:
	scripts/ci.sh

# Hold the placed tile to its floorplan and scan targets, then show that a planted fault fails
TARGET_CHECK_TILE = $(PYTHON) scripts/check_targets.py --level tile --def $(TILE_PLACED_DEF) \
  --config flow/irc_tile/config.mk --chains $(TILE_SCAN_CHAINS)

.PHONY: check-targets
check-targets: tile-place
	$(TARGET_CHECK_TILE)
	@for fault in pin-side flop; do \
	  if $(TARGET_CHECK_TILE) --inject $$fault > build/irc_tile/checks/targets_$$fault.log 2>&1; then \
	    echo "check-targets: the planted fault $$fault passed"; exit 1; \
	  else echo "check-targets: the planted fault $$fault fails as it must"; fi; \
	done

# Copy the drop feed points that the top's floorplan wrote into the sign-off configuration
.PHONY: power-sources
power-sources: top-floorplan
	cp $(TOP_POWER_SOURCES) signoff/irc_top.power.toml

# Top-level views for chip integration, one session a corner
TOP_VIEWS := build/irc_top/views
TOP_VIEW_CORNERS := slow typical fast

.PHONY: top-views
top-views: top-final
	@rm -rf $(TOP_VIEWS)
	@mkdir -p $(TOP_VIEWS)
	@grep -v set_driving_cell $(TOP_SDC) > $(TOP_VIEWS)/irc_top_views.sdc
	@for corner in $(TOP_VIEW_CORNERS); do \
	  echo "top-views: corner $$corner"; \
	  case $$corner in \
	    slow) liberty='$(FLOW_SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_SLOW_LIBERTY)' ;; \
	    typical) liberty='$(FLOW_TYPICAL_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_TYPICAL_LIBERTY)' ;; \
	    fast) liberty='$(FLOW_FAST_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_FAST_LIBERTY)' ;; \
	  esac; \
	  lef_out=""; \
	  if [ $$corner = slow ]; then lef_out=VIEW_LEF_OUT=$(TOP_VIEWS)/irc_top.lef; fi; \
	  env $$lef_out VIEW_LEF='$(TOP_LEF)' VIEW_LIBERTY="$$liberty" VIEW_DESIGN=$(TOP_FINAL_ODB) \
	    VIEW_SPEF=$(TOP_FINAL_SPEF) VIEW_CORNER=$$corner VIEW_SDC=$(TOP_VIEWS)/irc_top_views.sdc \
	    VIEW_LIBERTY_OUT=$(TOP_VIEWS)/irc_top_$$corner.lib \
	    $(PNR_RUN) flow/irc_tile/views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done

# Typical leakage of both levels before and after the Vt recovery, and the Vt mix by kind of cell
.PHONY: vt-report
vt-report: tile-vt-report top-vt-report tile-final top-final
	$(PYTHON) scripts/check_vt_mix.py --level tile=$(TILE_FINAL_DEF) --level top=$(TOP_FINAL_DEF) \
	  --work build/checks/vt_mix

# Hand-off views of both levels
HANDOFF := build/handoff

.PHONY: handoff
handoff: tile-views top-views
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(TOP_FINAL_GDS) $(HANDOFF)/irc_top.gds
	cp $(TOP_VIEWS)/irc_top.lef $(TOP_VIEWS)/irc_top_*.lib $(HANDOFF)/
	cp $(TOP_FINAL_NETLIST) $(HANDOFF)/irc_top.v
	cp $(TOP_FINAL_SPEF) $(HANDOFF)/irc_top.spef
	cp $(TILE_FINAL_GDS) $(HANDOFF)/irc_tile.gds
	cp $(TILE_ROUTED_VIEW_LEF) $(TILE_ROUTED_VIEW_LIBERTY) $(HANDOFF)/
	cp $(TILE_FINAL_NETLIST) $(HANDOFF)/irc_tile.v
	cp $(TILE_FINAL_SPEF) $(HANDOFF)/irc_tile.spef
	@for level in tile top; do \
	  for mode in func shift; do \
	    echo "handoff: constraints of $$level in mode $$mode"; \
	    if [ $$level = tile ]; then \
	      design=$(TILE_FINAL_ODB); spef=$(TILE_FINAL_SPEF); sdc=$(TILE_SDC); lef='$(FLOW_LEF)'; liberty='$(FLOW_SLOW_LIBERTY)'; \
	    else \
	      design=$(TOP_FINAL_ODB); spef=$(TOP_FINAL_SPEF); sdc=$(TOP_SDC); lef='$(TOP_LEF)'; \
	      liberty='$(FLOW_SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_SLOW_LIBERTY)'; \
	    fi; \
	    env SIGNOFF_MODE=$$mode VIEW_LEF="$$lef" VIEW_LIBERTY="$$liberty" VIEW_DESIGN=$$design VIEW_SPEF=$$spef \
	      VIEW_SDC=$$sdc VIEW_SDC_OUT=$(HANDOFF)/irc_$${level}_$$mode.sdc \
	      $(PNR_RUN) flow/common/write_mode_sdc.tcl > $(HANDOFF)/sdc_$${level}_$$mode.log 2>&1 \
	      || { tail -20 $(HANDOFF)/sdc_$${level}_$$mode.log; exit 1; }; \
	  done; \
	done
	@rm -f $(HANDOFF)/sdc_*.log
	@ls -l $(HANDOFF)

# Routed views that the checks beyond sign-off read
# ASAP7 has one set of extraction rules, so one SPEF serves the slow and the fast corner.
SIGNOFF_CHECK_INPUTS = CHECK_TILE_NETLIST=$(TILE_FINAL_NETLIST) CHECK_TILE_SPEF_SLOW=$(TILE_FINAL_SPEF) \
  CHECK_TILE_SPEF_FAST=$(TILE_FINAL_SPEF) CHECK_TOP_NETLIST=$(TOP_FINAL_NETLIST) \
  CHECK_TOP_SPEF_SLOW=$(TOP_FINAL_SPEF) CHECK_TOP_SPEF_FAST=$(TOP_FINAL_SPEF) \
  CHECK_TILE_STITCHED=$(TILE_FINAL_NETLIST) CHECK_TOP_STITCHED=$(TOP_FINAL_NETLIST) \
  CHECK_TILE_LAYOUT=$(TILE_FINAL_DEF) CHECK_TOP_LAYOUT=$(TOP_FINAL_DEF) \
  CHECK_TILE_DATABASE=$(TILE_FINAL_ODB) CHECK_TOP_DATABASE=$(TOP_FINAL_ODB)

# Run the checks beyond sign-off on the routed levels
.PHONY: checks-routed
checks-routed:
	$(PYTHON) scripts/check_targets.py --level tile --stage routed --def $(TILE_FINAL_DEF) \
	  --config flow/irc_tile/config.mk --chains $(TILE_SCAN_CHAINS)
	$(PYTHON) scripts/check_targets.py --level top --def $(TOP_FINAL_DEF) --config flow/irc_top/config.mk \
	  --lef $(TOP_TILE_LEF)
	$(MAKE) --no-print-directory checks $(SIGNOFF_CHECK_INPUTS)

# Rebuild every level to GDS, sign each off, then run the checks beyond sign-off
# Every step runs even when one before it fails, and the last line counts the failures.
.PHONY: signoff
signoff:
	@failed=0; \
	for step in "$(MAKE) tile-final tile-views" \
	            "signoff run signoff/irc_tile.toml -j $(SIGNOFF_JOBS)" \
	            "$(MAKE) top-final" \
	            "signoff run signoff/irc_top.toml -j $(SIGNOFF_JOBS)" \
	            "$(MAKE) sram-paths" \
	            "$(MAKE) checks-routed"; do \
	  echo "signoff: $$step"; \
	  $$step || { failed=$$((failed + 1)); echo "signoff: FAILED $$step"; }; \
	done; \
	echo "signoff: $$failed steps failed"; \
	test $$failed -eq 0

# Worst slack of the paths into and out of the SRAMs, on the routed top with its sign-off parasitics
# The SRAMs have only a typical view, so these figures are estimates.
SRAM_PATHS_SIGNOFF ?= build/signoff/irc_top
SRAM_PATHS_REPORT := $(TOP_BUILD)/sram_paths.txt

.PHONY: sram-paths
sram-paths:
	@set -o pipefail; rm -f $(SRAM_PATHS_REPORT); \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(FLOW_SLOW_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_SLOW_LIBERTY)"; \
	  else libs="$(FLOW_FAST_LIBERTY) $(TOP_SRAM_LIBERTY) $(TOP_TILE_FAST_LIBERTY)"; fi; \
	  SRAM_LEFS="$(FLOW_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)" SRAM_DEF=$(TOP_FINAL_DEF) \
	  SRAM_SPEF=$(SRAM_PATHS_SIGNOFF)/parasitics/$$corner.spef SRAM_LIBS="$$libs" SRAM_SDC=$(TOP_SDC) \
	  SRAM_CORNER=$$corner SIGNOFF_MODE=func \
	  $(subst {script},scripts/report_sram_paths.tcl,$(CHECKS_LAYOUT)) > $(TOP_BUILD)/sram_paths_$$corner.log 2>&1 \
	    || { echo "sram-paths: the run at $$corner failed, log in $(TOP_BUILD)/sram_paths_$$corner.log"; exit 1; }; \
	  grep '^sram: ' $(TOP_BUILD)/sram_paths_$$corner.log >> $(SRAM_PATHS_REPORT); \
	done; \
	test $$(grep -c '^sram: ' $(SRAM_PATHS_REPORT)) -eq 4 || { echo "sram-paths: expected 4 figures"; exit 1; }; \
	cat $(SRAM_PATHS_REPORT)

# Shrink the routed top's picture for the README
.PHONY: readme-picture
readme-picture:
	convert doc/images/irc_top_routed.png -resize 640x -colors 64 doc/images/irc_top_small.png
