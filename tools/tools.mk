# Tool commands behind the stages of the root Makefile.
# Synthesis runs gatesyn, layout runs laypnr; both read the variables that the Makefile exports.

SYNTHESIZE = gatesyn --run-record $(@D)/run.json tools/synth.tcl
LAYOUT = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
