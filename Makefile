# Embroidery-RMR build entry points

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci signoff bench bench-slice model-tests fourstate reset-edge help

all: help

help:
	@echo "make ci           landing checks (bench, mutants, model tests, slice to global placement, early sign-off)"
	@echo "make bench        testbench through signoff at the top"
	@echo "make reset-edge   reset terms of synchronous logic move only at clock edges (Icarus)"
	@echo "make model        Murphi protocol models (outside CI)"
	@echo "make slice-place  slice from RTL to placement"
	@echo "make top-place    top from RTL to placement"
	@echo "make signoff      both levels to GDS, sign-off and the own checks (hours)"

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

bench:
	signoff run signoff/rmr_top.toml --only lock,design,bench --out build/signoff/bench_top

bench-slice:
	signoff run signoff/rmr_slice.toml --only lock,design,bench --out build/signoff/bench_slice

model-tests:
	python3 -m pytest -q tests

fourstate:
	tests/fourstate/run.sh

reset-edge:
	tests/reset_edge/run.sh

-include flow/flow.mk
-include model/murphi/model.mk
-include flow/handoff.mk
