SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := spgemm_engine spgemm_cluster

.PHONY: all cases unit bench mutants four-state ovftree function targets ci signoff clean

all: cluster-place

cases:
	python3 model/gen_cases.py

unit:
	@set -e; for run in tests/unit/*/run.sh; do echo "== $$run"; bash $$run; done

# function checks of both levels, each into its own folder, with coverage
SIGNOFF_JOBS ?= 8

bench:
	signoff run signoff/spgemm_engine.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench_engine
	signoff run signoff/spgemm_cluster.toml --only lock,design,bench,coverage -j 4 --out build/signoff/bench_cluster

mutants:
	signoff run signoff/spgemm_cluster.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_cluster
	signoff run signoff/spgemm_engine.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants_engine

four-state:
	bash scripts/four_state.sh

# overflow trees at slice limits 1 to 4, one row a run (about five minutes)
ovftree:
	OUT=build/ovftree bash tests/ovftree/run.sh

function:
	$(MAKE) bench
	$(MAKE) four-state
	$(MAKE) ovftree
	$(MAKE) mutants

# targets that the sign-off does not measure, on the latest database of each level
targets:
	openroad -no_init -no_splash -exit scripts/check_targets.tcl

# ci: the function checks and the unit benches beside the engine's flow through global placement,
# the floorplan check, the top's netlist and the early sign-off of both levels
ci:
	$(MAKE) -j 3 function flow-ci unit

# every level and both outlines of the top from RTL to GDS, ECOs included,
# then the sign-off of each and the project's own checks (hours; outside CI)
signoff:
	$(MAKE) -f flow/flow.mk engine
	$(MAKE) -f flow/flow.mk cluster-final-odb
	$(MAKE) -f flow/flow.mk cluster-power-sources
	$(MAKE) -f flow/flow.mk cluster-signoff cluster-scan cluster-flat-timing
	$(MAKE) -f flow/flow.mk cluster-narrow-final-odb
	$(MAKE) -f flow/flow.mk cluster-narrow-power-sources
	$(MAKE) -f flow/flow.mk cluster-narrow-signoff cluster-narrow-scan cluster-narrow-flat-timing
	$(MAKE) -f flow/flow.mk cluster-pin-compare
	$(MAKE) four-state
	$(MAKE) targets
	$(MAKE) -f flow/flow.mk cluster-narrow-targets

clean:
	rm -rf build/engine build/cluster build/signoff

include flow/flow.mk
