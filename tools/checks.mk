# Tool commands of the project's own checks

# Threads of every check
CHECKS_THREADS ?= 3

# Simulator run from a file list
# The kit's cell models run in zero delay, with their specify blocks off. The checks fill in the
# fields in braces.
CHECKS_SIMULATE = poppy sim -nospecify --threads $(CHECKS_THREADS) --build-threads 1 -f {files} --top {top} --seed {seed} {plusargs}

# Layout tool session on one script
PNR_EXE ?= laypnr
CHECKS_LAYOUT = $(PNR_EXE) -no_init -threads $(CHECKS_THREADS) -exit {script}

# Timer settings of the flat sessions
CHECKS_FLAT_TIMER = tools/flat_timer.tcl
