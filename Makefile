# Dottyback-JPE build

.DEFAULT_GOAL := help
SHELL := /bin/bash

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/common/asap7.mk
include flow/engine/engine.mk
-include flow/top/top.mk
include ci.mk
include checks/checks.mk
include tools/equiv.mk

.PHONY: help pictures

help:
	@echo "targets: engine engine-synth engine-floorplan engine-grid engine-scan engine-place engine-cts"
	@echo "  engine-groute engine-route engine-final engine-gds engine-views pictures clean-engine"

# Layout pictures
pictures: engine-picture
