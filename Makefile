# QRX build. Every result is rebuilt from committed files; build/ holds the databases.
SHELL := /bin/bash
.DEFAULT_GOAL := help

-include tools/tools.mk
-include flow/qrx_pipe/pipe.mk
-include flow/qrx_top/top.mk
-include tb/bench.mk
-include model/model.mk
-include tests/netlist.mk
-include flow/flat/flat.mk
-include tests/miss_link/miss_link.mk
-include flow/eco.mk

.PHONY: help ci ci-bench-top ci-bench-pipe ci-early-pipe ci-early-top signoff

help:
	@echo "targets: signoff ci model bench bench-sim throughput pipe views-pipe top netlist-checks flat spef-pipe targets-pipe targets-top equivalence-pipe"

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
# Both levels from RTL to GDS and both revisions, each whole sign-off one at a time
# because each takes most of the memory, and the project's own checks:
# targets that sign-off does not measure, scan shift and four-state reset
# on the routed netlists, and flat timing of the block. Every step runs even
# when an earlier one failed, and the summary line counts them.
SIGNOFF_STEPS := signoff-pipe signoff-top targets-pipe targets-pipe-final targets-top netlist-checks flat signoff-eco-pipe signoff-eco-top eco-changes

signoff:
	@passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: signoff-pipe signoff-top

signoff-pipe:
	$(MAKE) --no-print-directory pipe
	$(MAKE) --no-print-directory spef-pipe
	signoff run signoff/qrx_pipe.toml -j 8 --record --out build/signoff/qrx_pipe

signoff-top:
	$(MAKE) --no-print-directory top
	signoff run signoff/qrx_top.toml -j 8 --record --out build/signoff/qrx_top
