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
