# Mikeno-L2F build
SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

help:
	@echo "make test       CI checks (sign-off lock, design and bench, early checks, bank placement)"
	@echo "make model      protocol models (rumur)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff    hand-off views of both levels from their final databases, in build/handoff"

-include mk/*.mk

# A new checkout beside a kept build folder dates every file now, which would
# make the rules that compare dates rebuild everything. This dates each file
# by its last commit instead.
.PHONY: restore-dates
restore-dates:
	python3 tools/restore_dates.py
