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
-include tests/eco/cycle_exact.mk
-include flow/handoff.mk

.PHONY: help ci signoff release

help:
	@echo "targets: signoff release ci model bench bench-sim throughput pipe views-pipe top eco netlist-checks netlist-checks-eco flat flat-eco spef-pipe targets-pipe targets-pipe-final targets-top targets-pipe-eco targets-top-eco equivalence-pipe"

# CONTINUOUS INTEGRATION
# The steps run side by side in lanes, each lane on cores of its own (15 in
# all). A lane is CORES:JOBS:STEPS; it runs its steps one after another, each
# even when an earlier one failed, and each sign-off run there takes JOBS
# jobs. The layout and synthesis runs keep CI_THREADS threads in every lane,
# since their databases repeat exactly only at one count. The top's mutant
# check sets the length: it reads the RTL and prepares its proofs for about
# 16 minutes, on one core a task, before the first mutant runs, and only the
# rest of it shares out over the lane's cores, so it has the most. Each step writes
# build/ci/STEP.log, and when every lane is done the logs are printed in the
# order of CI_STEPS; the last line counts the steps that passed and failed.
CI_THREADS := 4
CI_LANES := 0-9:10:ci-mutants-top \
	10-12:3:ci-mutants-pipe,ci-bench-pipe \
	13-14:2:ci-flow,ci-early-pipe,ci-early-top,ci-bench-top
comma := ,
CI_STEPS := $(foreach lane,$(CI_LANES),$(subst $(comma), ,$(word 3,$(subst :, ,$(lane)))))
# Jobs of a step started alone (make ci-bench-top): THREADS, on the cores in CPUS
CI_JOBS ?= $(THREADS)

.PHONY: ci-mutants-top ci-mutants-pipe ci-bench-top ci-bench-pipe ci-early-pipe ci-early-top

ci:
	@rm -f build/ci/*.log build/ci/*.status build/ci/*.seconds; mkdir -p build/ci; \
	start=$$(date +%s); \
	for lane in $(CI_LANES); do \
		cpus=$${lane%%:*}; rest=$${lane#*:}; jobs=$${rest%%:*}; steps=$${rest#*:}; \
		echo "lane on cores $$cpus, $$jobs jobs: $${steps//,/ }"; \
		( for step in $${steps//,/ }; do \
			begin=$$(date +%s); \
			$(MAKE) --no-print-directory $$step CPUS=$$cpus CI_JOBS=$$jobs THREADS=$(CI_THREADS) \
				> build/ci/$$step.log 2>&1 < /dev/null; \
			status=$$?; echo $$status > build/ci/$$step.status; \
			echo $$(( $$(date +%s) - begin )) > build/ci/$$step.seconds; \
			echo "done $$step: exit $$status after $$(cat build/ci/$$step.seconds) s"; \
		done ) & \
	done; \
	wait; \
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
		status=$$(cat build/ci/$$step.status 2>/dev/null || echo none); \
		echo "=== $$step (exit $$status, $$(cat build/ci/$$step.seconds 2>/dev/null || echo ?) s)"; \
		cat build/ci/$$step.log 2>/dev/null || echo "no log"; \
		if [ "$$status" = 0 ]; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	echo "all lanes done after $$(( $$(date +%s) - start )) s"; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off's function checks; each run has a folder of its own, which it empties
ci-mutants-top:
	$(PINNED) signoff run signoff/qrx_top.toml --only mutants -j $(CI_JOBS) --out build/ci/mutants_top

ci-mutants-pipe:
	$(PINNED) signoff run signoff/qrx_pipe.toml --only mutants -j $(CI_JOBS) --out build/ci/mutants_pipe

ci-bench-top:
	$(PINNED) signoff run signoff/qrx_top.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out build/ci/bench_top

ci-bench-pipe:
	$(PINNED) signoff run signoff/qrx_pipe.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out build/ci/bench_pipe

# Early constraint checks, on the placed partition and the synthesised top
ci-early-pipe: build/qrx_pipe/place.odb
	$(PINNED) signoff run signoff/qrx_pipe.toml --early build/qrx_pipe/place.def -j $(CI_JOBS) --out build/ci/early_pipe

ci-early-top: build/qrx_top/synth.v
	$(PINNED) signoff run signoff/qrx_top.toml --early build/qrx_top/synth.v -j $(CI_JOBS) --out build/ci/early_top

# SIGN-OFF
# Both levels from RTL to GDS and both revisions, each level's whole sign-off
# run with --record, and the project's own checks on both revisions: targets
# that sign-off does not measure, scan shift and four-state reset on the
# routed netlists, flat
# timing of the block in both revisions, the ECO's change count and clock
# cells, the ECO netlists proved cycle-exact to the base's, and the hand-off
# views.
# The steps run in two lanes. The layouts and the own checks run one after
# another on the cores in SIGNOFF_LANE_CPUS (the partition's layout, alone at
# first, on its usual cores). Of the whole runs, the two partitions' go side by
# side, each on cores of its own, and then the two tops one at a time on
# SIGNOFF_TOP_CPUS, since a top's run takes most of the memory. A top runs
# after its partition's run, whose report its levels check reads. Every step
# runs even when an earlier one failed: a step's log, status and seconds go
# to build/signoff_steps, and the summary line counts them. The layouts keep
# the thread counts of their own targets, so their databases repeat.
SIGNOFF_STEPS := layout-pipe run-qrx_pipe layout-top layout-eco-pipe run-qrx_pipe_eco layout-eco-top \
	targets-pipe targets-pipe-final targets-top netlist-checks targets-pipe-eco targets-top-eco netlist-checks-eco \
	flat flat-eco eco-changes eco-clock-cells cycle-exact run-qrx_top run-qrx_top_eco handoff
SIGNOFF_LANE_CPUS ?= 0-4
SIGNOFF_PIPE_CPUS ?= 8-14
SIGNOFF_PIPE_JOBS ?= 7
SIGNOFF_ECO_PIPE_CPUS ?= 0-7
SIGNOFF_ECO_PIPE_JOBS ?= 8
SIGNOFF_TOP_CPUS ?= 3-14
SIGNOFF_TOP_JOBS ?= 10
STEPS := build/signoff_steps

# $(call run_steps,FOLDER,STEPS): the steps' status files, side by side as
# their rules allow, then each step's log and a summary line
define run_steps
	@rm -rf $(1); mkdir -p $(1); start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 4 $(foreach step,$(2),$(1)/$(step).status); \
	passed=0; failed=0; missed=""; \
	for step in $(2); do \
		status=$$(cat $(1)/$$step.status 2>/dev/null || echo none); \
		echo "=== $$step (exit $$status, $$(cat $(1)/$$step.seconds 2>/dev/null || echo ?) s)"; \
		cat $(1)/$$step.log 2>/dev/null || echo "no log"; \
		if [ "$$status" = 0 ]; then passed=$$((passed+1)); \
		else failed=$$((failed+1)); missed="$$missed $$step"; fi; \
	done; \
	echo "all steps done after $$(( $$(date +%s) - start )) s"; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

signoff:
	$(call run_steps,$(STEPS),$(SIGNOFF_STEPS))

# One step: its log, exit status and seconds. The step's own failure is kept
# in its status, so that the steps after it still run. Inside a step, make runs
# one job at a time, as the step's own target was written for.
define run_step
	@begin=$$(date +%s); echo "start $* at $$(date -u +%H:%M:%S)"; \
	$(MAKE) --no-print-directory -j 1 $(STEP_ARGS_$*) $* > $(@D)/$*.log 2>&1 < /dev/null; \
	status=$$?; echo $$(( $$(date +%s) - begin )) > $(@D)/$*.seconds; echo $$status > $@; \
	echo "done $*: exit $$status after $$(cat $(@D)/$*.seconds) s"
endef
$(STEPS)/%.status:
	$(run_step)

# The lane of the layouts and own checks, one step after another
LANE_STEPS := layout-top layout-eco-pipe layout-eco-top targets-pipe targets-pipe-final targets-top \
	netlist-checks targets-pipe-eco targets-top-eco netlist-checks-eco flat flat-eco eco-changes eco-clock-cells cycle-exact handoff
$(STEPS)/layout-top.status: $(STEPS)/layout-pipe.status
$(STEPS)/layout-eco-pipe.status: $(STEPS)/layout-top.status
$(STEPS)/layout-eco-top.status: $(STEPS)/layout-eco-pipe.status
$(STEPS)/targets-pipe.status: $(STEPS)/layout-eco-top.status
$(STEPS)/targets-pipe-final.status: $(STEPS)/targets-pipe.status
$(STEPS)/targets-top.status: $(STEPS)/targets-pipe-final.status
$(STEPS)/netlist-checks.status: $(STEPS)/targets-top.status
$(STEPS)/targets-pipe-eco.status: $(STEPS)/netlist-checks.status
$(STEPS)/targets-top-eco.status: $(STEPS)/targets-pipe-eco.status
$(STEPS)/netlist-checks-eco.status: $(STEPS)/targets-top-eco.status
$(STEPS)/flat.status: $(STEPS)/netlist-checks-eco.status
$(STEPS)/flat-eco.status: $(STEPS)/flat.status
$(STEPS)/eco-changes.status: $(STEPS)/flat-eco.status
$(STEPS)/eco-clock-cells.status: $(STEPS)/eco-changes.status
$(STEPS)/cycle-exact.status: $(STEPS)/eco-clock-cells.status
$(STEPS)/handoff.status: $(STEPS)/cycle-exact.status
$(foreach step,$(LANE_STEPS),$(eval STEP_ARGS_$(step) := CPUS=$(SIGNOFF_LANE_CPUS)))

# The lane of the whole runs
$(STEPS)/run-qrx_pipe.status: $(STEPS)/layout-pipe.status
$(STEPS)/run-qrx_pipe_eco.status: $(STEPS)/layout-eco-pipe.status
$(STEPS)/run-qrx_top.status: $(STEPS)/layout-top.status $(STEPS)/run-qrx_pipe.status $(STEPS)/run-qrx_pipe_eco.status
$(STEPS)/run-qrx_top_eco.status: $(STEPS)/layout-eco-top.status $(STEPS)/run-qrx_pipe_eco.status $(STEPS)/run-qrx_top.status
STEP_ARGS_run-qrx_pipe := RUN_CPUS=$(SIGNOFF_PIPE_CPUS) RUN_JOBS=$(SIGNOFF_PIPE_JOBS)
STEP_ARGS_run-qrx_pipe_eco := RUN_CPUS=$(SIGNOFF_ECO_PIPE_CPUS) RUN_JOBS=$(SIGNOFF_ECO_PIPE_JOBS)
STEP_ARGS_run-qrx_top := RUN_CPUS=$(SIGNOFF_TOP_CPUS) RUN_JOBS=$(SIGNOFF_TOP_JOBS)
STEP_ARGS_run-qrx_top_eco := RUN_CPUS=$(SIGNOFF_TOP_CPUS) RUN_JOBS=$(SIGNOFF_TOP_JOBS)

.PHONY: layout-pipe layout-top layout-eco-pipe layout-eco-top signoff-pipe signoff-top

layout-pipe: pipe spef-pipe
layout-top: top
layout-eco-pipe: eco-pipe
layout-eco-top: eco-top

# A whole run of one configuration on its layout as it stands
RUN_CPUS ?= $(CPUS)
RUN_JOBS ?= 8
run-%:
	taskset -c $(RUN_CPUS) signoff run signoff/$*.toml -j $(RUN_JOBS) --record --out build/signoff/$*

# A level's layout and its whole run, one after the other
signoff-pipe:
	$(MAKE) --no-print-directory pipe
	$(MAKE) --no-print-directory spef-pipe
	$(MAKE) --no-print-directory run-qrx_pipe

signoff-top:
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory run-qrx_top

# RELEASE
# After make signoff, on its layouts: each configuration's whole run with
# --release, which compares the figures with the record in runs/signoff.csv
# and lets nothing stand open. The partitions' runs go side by side, then the
# tops one at a time, on the cores of make signoff's runs; each report is in
# build/signoff/NAME_release, and each step's log in build/release_steps.
RELEASE_STEPS := release-qrx_pipe release-qrx_pipe_eco release-qrx_top release-qrx_top_eco
RELEASED := build/release_steps

release:
	$(call run_steps,$(RELEASED),$(RELEASE_STEPS))

$(RELEASED)/%.status:
	$(run_step)

$(RELEASED)/release-qrx_top.status: $(RELEASED)/release-qrx_pipe.status $(RELEASED)/release-qrx_pipe_eco.status
$(RELEASED)/release-qrx_top_eco.status: $(RELEASED)/release-qrx_top.status
STEP_ARGS_release-qrx_pipe := $(STEP_ARGS_run-qrx_pipe)
STEP_ARGS_release-qrx_pipe_eco := $(STEP_ARGS_run-qrx_pipe_eco)
STEP_ARGS_release-qrx_top := $(STEP_ARGS_run-qrx_top)
STEP_ARGS_release-qrx_top_eco := $(STEP_ARGS_run-qrx_top_eco)

release-%:
	taskset -c $(RUN_CPUS) signoff run signoff/$*.toml --release -j $(RUN_JOBS) --out build/signoff/$*_release
