# QRX build. Every result is rebuilt from committed files; build/ holds the databases.
SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/qrx_pipe/pipe.mk
-include flow/qrx_top/top.mk
-include tb/bench.mk
-include model/model.mk

.PHONY: help ci ci-bench-top ci-bench-pipe ci-early-pipe ci-early-top signoff

help:
	@echo "targets: ci model throughput synth-pipe place-pipe pipe views-pipe synth-top place-top checks-pipe targets-pipe equivalence-pipe targets-top"

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed; the summary line counts them.
CI_STEPS := ci-bench-top ci-bench-pipe ci-flow ci-early-pipe ci-early-top

ci:
	@mkdir -p build/ci; passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench-top:
	signoff run signoff/qrx_top.toml --only lock,design,bench,mutants -j 8 --out build/ci/bench_top

ci-bench-pipe:
	signoff run signoff/qrx_pipe.toml --only lock,design,bench -j 4 --out build/ci/bench_pipe

ci-early-pipe: build/qrx_pipe/place.odb
	signoff run signoff/qrx_pipe.toml --early build/qrx_pipe/place.def -j 4 --out build/ci/early_pipe

ci-early-top: build/qrx_top/synth.v
	signoff run signoff/qrx_top.toml --early build/qrx_top/synth.v -j 4 --out build/ci/early_top

# SIGN-OFF
# The partition from RTL to GDS and its whole sign-off, then the top as far as
# its flow reaches (placement, so its sign-off is the early run for now).
signoff:
	$(MAKE) --no-print-directory pipe
	signoff run signoff/qrx_pipe.toml -j 8 --out build/signoff/qrx_pipe
	$(MAKE) --no-print-directory place-top
	signoff run signoff/qrx_top.toml --early build/qrx_top/place.def -j 4 --out build/signoff/qrx_top.early
