SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := spgemm_engine spgemm_cluster

.PHONY: all cases unit bench early ci signoff clean

all: cluster-place

cases:
	python3 model/gen_cases.py

unit:
	@set -e; for run in tests/unit/*/run.sh; do echo "== $$run"; bash $$run; done

# function checks of both levels, each into its own folder
bench:
	signoff run signoff/spgemm_engine.toml --only lock,design,bench
	signoff run signoff/spgemm_cluster.toml --only lock,design,bench

mutants:
	signoff run signoff/spgemm_cluster.toml --only mutants

early: engine-place cluster-synth
	signoff run signoff/spgemm_engine.toml --early $(ENGINE_PLACED_ODB)
	signoff run signoff/spgemm_cluster.toml --early $(CLUSTER_EARLY)

ci: bench engine-gpl early check-floorplan

signoff:
	signoff run signoff/spgemm_engine.toml
	signoff run signoff/spgemm_cluster.toml

clean:
	rm -rf build/engine build/cluster build/signoff

include flow/flow.mk
