# Command lines of the team's tools; the Makefile names only these variables.
THREADS ?= 8

SYNTH_VERSION = gatesyn --version
SYNTH_RUN     = gatesyn tools/synth.tcl

PNR_VERSION   = laypnr --version
PNR_RUN       = laypnr -threads $(THREADS) -no_splash -exit

SIM_VERSION   = poppy --version
# a testbench built for the project's own runs (the mutants of DROP_COUNT's saturation), one
# thread, from zeros; the sources and the output folder obj/ follow
SIM_BUILD     = poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique -j 1 --Mdir obj -o bench
EQUIV_VERSION = eqcheck --version

# the synthesis log's summary notes: cells, area, slack estimate and the latest path
SYNTH_NOTES   = grep -E 'FLOW-04[06]'
