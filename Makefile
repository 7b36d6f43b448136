SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := tile

BUILD := build
FLOW_COMMON := flow/common
PYTHON ?= python3

# every tool runs at a fixed thread count, so that runs repeat exactly
THREADS ?= 6

# yosys's abc hangs with a long TMPDIR or a dumb terminal
export TMPDIR := /tmp
export TERM := xterm

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PYTHON = PYTHONPATH=$(FLOW_COMMON) openroad -python -no_init -no_splash -exit
YOSYS = yosys -q

include $(FLOW_COMMON)/platform.mk
include $(FLOW_COMMON)/rules.mk
include checks/checks.mk
include flow/tile.mk
-include flow/top.mk
-include tb/sim.mk

.PHONY: help
help:
	@echo "make tile            the tile through detailed placement"
	@echo "make ci-flow         the tile through placement, with the floorplan and constraint checks"
	@echo "make sizing          tile synthesis at TABLES = 3, 4 and 5"
	@echo "make tile-early      signoff --early on the placed tile"
	@echo "make check-cases     each flow check on its failing case"
