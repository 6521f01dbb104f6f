# Palila-TTD build
.DEFAULT_GOAL := help
SHELL := /bin/bash
BUILD := build

include tools/tools.mk
-include tb/bench.mk
-include tb/checks.mk
-include scripts/checks.mk
-include flow/partition/partition.mk
-include flow/top/top.mk

.PHONY: help
help:
	@echo "make test        bench runs on the RTL"
	@echo "make synth       netlists of both levels"
	@echo "make place       partition and top through detailed placement"
	@echo "make signoff     every level to GDS, then the sign-off command"
