# ==============================================================================
# tools.mk: tool commands of the bayard_bf flow
# ==============================================================================

THREADS ?= 8

# Synthesis: gatesyn runs tools/synth.tcl with the output folder, the SDC and
# the RTL files as words.
SYNTH_RUN  = gatesyn tools/synth.tcl

# Place and route: laypnr takes OpenROAD's Tcl, one script a stage.
PNR_RUN    = laypnr -exit -no_splash -threads $(THREADS)

# Pictures: OpenROAD itself, from DEF, since laypnr draws none.
VIEWER_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 2

# GDS merge: KLayout's Python module, in the kit scripts' Python.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

SIGNOFF    = signoff
