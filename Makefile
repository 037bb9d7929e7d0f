# Corcovado-TDEC build
SHELL := /bin/bash
BUILD := build
.DEFAULT_GOAL := help
PYTHON ?= python3

# Both levels are built at the speed grade of 120 MHz: their constraints are
# constraints/LEVEL$(GRADE).MODE.sdc. The mission's 10 ns set
# (constraints/LEVEL.MODE.sdc) is read by the mission's sign-off
# configurations on the same layouts.
GRADE := _120

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_.-]*:.*## ' Makefile mk/*.mk | sed 's/:.*## /\t/' | sort
