# Weald-IOV build: simulation, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export THREADS

include $(wildcard tb/tb.mk)
include $(wildcard models/model.mk)
include $(wildcard flow/flow.mk)
include $(wildcard scripts/scan.mk)
include $(wildcard scripts/signoff.mk)
include $(wildcard scripts/views.mk)
include $(wildcard scripts/power.mk)
include $(wildcard eco/eco.mk)
include $(wildcard flow/lp.mk)
include $(wildcard scripts/handoff.mk)

.PHONY: help ci

help:
	@echo "make sim | sim4 | model | synth | place | cts | hold | global-route | route | route-eco | route-close | gds | ci | signoff | signoff-base | signoff-eco | views | views-eco | pin-table | eco | lp | signoff-lp | views-lp | power-estimate | scan-view | pin-compare"

# CI: function checks, the flow through global placement and the early checks
ci:
	bash scripts/ci.sh

# Placed database: constraints match, nothing unconstrained, macros legal, supplies tied
.PHONY: check-placed
check-placed: $(FLOW_BUILD)/9_place.odb
	for mode in func shift; do DB=$(FLOW_BUILD)/9_place.odb MODE=$$mode openroad -exit -no_init scripts/check_placed.tcl || exit 1; done
