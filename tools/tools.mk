# TOOL COMMANDS
# Every other makefile reaches the tools through these variables only.
THREADS ?= 4
SYNTH    := gatesyn
PNR      := laypnr -threads $(THREADS) -no_init -no_splash -exit
SIM      := poppy sim
VERILATE := poppy verilate
EQUIV    := eqcheck

include tools/synth.mk
include tools/sim.mk
