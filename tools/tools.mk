# Tool commands of the flow. The Makefile and the flow scripts name only
# these variables.

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

# synthesis (gatesyn)
SYNTHESIS = gatesyn tools/synth.tcl

# floorplan to placement (laypnr, taking OpenROAD's Tcl)
ROUTER = laypnr -threads $(THREADS) -exit

# pictures (OpenROAD)
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit

# equivalence (eqcheck, with its job written by tools/eqcheck_job.py)
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py
REFERENCE = gatesyn ref --top lira --names verilog --threads $(THREADS)

# simulation (Poppy), four states from unknown
# The scripts fill in {files}, a file list that may carry plusargs, and {top}.
# -nospecify runs the kit's cell models without their timing blocks.
SIMULATION = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}

# the tools must be on the path
.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# clock tree options of the router's own
# -max_skew bounds the skew, which the tree builder would otherwise spend on
# the data paths, and -latency_as_skew builds the negative latency that the
# flow sets on each SRAM clock pin as early arrival.
TREE_OPTIONS = -max_skew 25 -latency_as_skew
