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
include checks/round_gate.mk
include checks/mutant_proofs.mk
include tools/equiv.mk
include flow/handoff/handoff.mk

.PHONY: help pictures signoff

help:
	@echo "targets: engine engine-synth engine-floorplan engine-grid engine-scan engine-spares engine-place engine-cts"
	@echo "  engine-groute engine-route engine-final engine-gds engine-views pictures clean-engine"
	@echo "  top top-synth top-spares top-place top-final top-eco top-check spare-check spare-check-bad"
	@echo "  ci own-checks equiv signoff handoff handoff-bad"

# Layout pictures
pictures: engine-picture engine-spare-picture top-spare-picture

# Build both levels, then run the sign-off command on each and the
# project's own checks. Every part runs, and the target fails if any failed.
# SIGNOFF_FLAGS goes to each sign-off run: --release for the release bars,
# or --record to renew runs/signoff.csv. The command takes the two only in
# separate runs, since a release compares its figures with the record.
SIGNOFF_FLAGS ?=
signoff: engine top
	@failed=""; \
	for level in jpe_engine jpe_top; do \
	  echo "signoff: $$level $(SIGNOFF_FLAGS)"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory equiv || failed="$$failed equiv"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"
