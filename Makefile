# ============================================================================
# Makefile : build, test and sign-off entry points of Delphinus-MDC
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_JOBS ?= 4

.PHONY: all bench ci early model clean

all: bench

# ---------------------------------------------------------------- fragments
include flow/mdc_slice/slice.mk
include flow/mdc_top/top.mk
include model/model.mk

# ---------------------------------------------------------------- function
bench:
	signoff run signoff/mdc_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_slice
	signoff run signoff/mdc_top.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench_top

# ---------------------------------------------------------------- continuous integration
ci:
	tests/ci.sh

clean:
	rm -rf build/*
