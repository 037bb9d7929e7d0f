# Corcovado-TDEC build
SHELL := /bin/bash
BUILD := build
.DEFAULT_GOAL := help
PYTHON ?= python3

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_.-]*:.*## ' Makefile mk/*.mk | sed 's/:.*## /\t/' | sort
