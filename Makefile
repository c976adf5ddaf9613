# Landler-IRC build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

include flow/Makefile.flow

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
