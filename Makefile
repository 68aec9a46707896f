# Kasama-PCS build
#
# Each area keeps its rules in mk/*.mk. Results go to build/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: model lint bench flow signoff handoff ci (see README)"
