# Fribourg-FBM build
# Each stage writes its checkpoint under build/, and make reruns a stage when
# the content of one of its inputs changes (see mk/flow.mk).

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

export BUILD THREADS

help:
	@echo "make test       CI checks (see README)"
	@echo "make model      Murphi models of the page ownership protocol"
	@echo "make quarter    fbm_quarter through placement"
	@echo "make top        fbm through placement"
	@echo "make signoff    every level from a clean checkout"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
