# Kaolin-MRN build entry
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build

help:
	@echo "targets: test model synth place signoff (see README.rst)"

# Tool bindings live in tools/, stage rules in mk/
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
