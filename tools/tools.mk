# Tools of the layout flow and their command lines, for the Makefile

SYNTH := gatesyn
PNR := laypnr
VIEWER := openroad

# Synthesis script: output folder, SDC, RTL files
SYNTH_RUN = $(SYNTH) tools/synth.tcl
# Layout stages are plain Tcl scripts that the place-and-route tool runs and then exits
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
# Pictures come from OpenROAD's viewer, which needs no display this way
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash -threads $(THREADS)

TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(VIEWER) -version

# GDS merge in KLayout's Python module
GDS_RUN = $(PYTHON_EXE)

# Every tool that the flow and the project's own checks run, for the presence check that CI makes first
TOOLS_NEEDED := $(SYNTH) $(PNR) $(VIEWER) sta poppy eqcheck yosys verilator klayout

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(TOOLS_NEEDED)"
