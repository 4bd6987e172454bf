# Command lines of the team's tools; the Makefile names only these variables.
THREADS ?= 8

SYNTH_VERSION = gatesyn --version
SYNTH_RUN     = gatesyn tools/synth.tcl

PNR_VERSION   = laypnr --version
PNR_RUN       = laypnr -threads $(THREADS) -no_splash -exit

SIM_VERSION   = poppy --version
EQUIV_VERSION = eqcheck --version

# the synthesis log's summary notes: cells, area, slack estimate and the latest path
SYNTH_NOTES   = grep -E 'FLOW-04[06]'
