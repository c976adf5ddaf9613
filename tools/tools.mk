# Tool commands of the flow

# Programs
SYNTHESIS_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck

# Layout sessions
PNR_RUN = $(PNR_EXE) -no_init -threads $(FLOW_THREADS) -exit

# Lines that a check session of the layout tool may print
PNR_KNOWN_LINES := tools/known_log_lines.txt

# Overflow verdict of a global route log
PNR_ROUTE_OVERFLOW := tools/global_route_overflow.sh

# Versions, hashed into each stage's settings
TOOL_VERSIONS := $(shell $(SYNTHESIS_EXE) --version 2>/dev/null) $(shell $(PNR_EXE) -version 2>/dev/null)

# Synthesis
# Arguments: top, sources, SDC, netlist, report folder, stages folder, black boxes.
define run_synthesis
SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
SYNTH_REPORTS='$(5)' SYNTH_STAGES='$(6)' SYNTH_BLACKBOXES='$(7)' \
SYNTH_LIBERTY='$(FLOW_SLOW_LIBERTY)' SYNTH_LEF='$(FLOW_LEF)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_THREADS='$(FLOW_THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
$(SYNTHESIS_EXE) tools/synthesis.tcl
endef

# Synthesis effort and the price of leakage
# The leak price weighs a cell's leakier Vt twin as this share larger than its RVT cell.
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.15

# Synthesis settings hashed into the stage
SYNTH_SETTINGS = $(TOOL_VERSIONS) $(FLOW_SLOW_LIBERTY) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

# Equivalence of a placed netlist with its RTL
# Arguments: top, sources, netlist without scan outputs, synthesis stages, work folder, reset.
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The reference loses the scan outputs, and scan_en is held
# low, so that the stitched chains drop out of the comparison. The run starts from a reset held for
# EQUIVALENCE_RESET_CYCLES clocks. Where the reference holds an x (a read past the end of an array,
# say), that x may take any value.
define run_equivalence
set -e; \
work=$$(realpath -m $(5)); \
rm -rf $$work; mkdir -p $$work/inputs; \
echo "equivalence: reference of $(1)"; \
$(SYNTHESIS_EXE) ref --top $(1) --ignore-assertions $(foreach library,$(FLOW_SLOW_LIBERTY),--lib $(library)) \
  --remove-port scan_out --findings $$work/inputs/reference.found \
  -o $$work/inputs/reference.v $(2) > $$work/reference.log 2>&1 || { tail -20 $$work/reference.log; exit 1; }; \
touch $$work/inputs/reference.v.boxes; \
unknowns=free; \
if grep -q -E '^(x|undriven|full_case|parallel_case) ' $$work/inputs/reference.found; then \
  unknowns=dont_care; \
  echo "equivalence: the reference holds unknown values:"; \
  grep -E '^(x|undriven|full_case|parallel_case) ' $$work/inputs/reference.found | sed 's/^/  /'; \
fi; \
cp $(3) $$work/inputs/netlist.v; \
cp -r $(4) $$work/inputs/stages; \
{ \
  echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(FLOW_SLOW_LIBERTY),'$(library)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: $$unknowns"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {scan_en: 0}"; \
  echo "reset: {$(6)}"; \
  echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES)"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: 3600"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; \
} > $$work/job.yaml; \
echo "equivalence: checking $(3)"; \
status=0; cd $$work; $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
tail -5 run.log; \
if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status), see $$work"; exit 1; fi; \
echo "equivalence: PASS"
endef

EQUIVALENCE_RESET_CYCLES ?= 4

empty :=
space := $(empty) $(empty)
comma := ,
