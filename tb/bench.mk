# TESTBENCH
# The runs and the RTL list are those of the design's JSON. The bench never
# overrides a parameter, so the throughput target builds the workload from a
# copy of the RTL with BATCH_SLOTS set to the plan's 8 and to the top of its range,
# and runs the batch test there as well.
BENCH_BUILD := build/bench
BENCH_THREADS ?= 4
BENCH_JSON := designs/qrx_top.json
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')
bench_plusargs = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]["$(1)"])')
BENCH_MODELS := models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_128x64.v models/ICGx1_ASAP7_75t_R.v
BENCH_SOURCES := tb/qrx_model.sv tb/qrx_tb.sv
BENCH_FLAGS := --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--top-module qrx_tb -o bench --x-initial unique --x-assign unique --output-groups $(BENCH_THREADS)
THROUGHPUT_SLOTS := 8 16

# $(call bench_build,FOLDER,RTL)
define bench_build
	mkdir -p $(1)
	$(PINNED) verilator $(BENCH_FLAGS) --Mdir $(1)/obj $(2) $(BENCH_MODELS) $(BENCH_SOURCES) > $(1)/build.log 2>&1
	$(PINNED) $(MAKE) -s -C $(1)/obj -f Vqrx_tb.mk -j $(BENCH_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1
endef

.PHONY: bench throughput

bench:
	$(call bench_build,$(BENCH_BUILD)/rtl,$(BENCH_RTL))
	@failed=0; for run in $(BENCH_RUNS); do \
	  args=$$(python3 -c "import json; print(json.load(open('$(BENCH_JSON)'))['bench']['plusargs']['$$run'])"); \
	  $(PINNED) $(BENCH_BUILD)/rtl/obj/bench $$args > $(BENCH_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

throughput:
	@failed=0; for slots in $(THROUGHPUT_SLOTS); do \
	  folder=$(BENCH_BUILD)/slots$$slots; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; \
	  cp $(BENCH_RTL) $$folder/rtl/; \
	  sed -i -E "s/parameter int BATCH_SLOTS = [0-9]+/parameter int BATCH_SLOTS = $$slots/" $$folder/rtl/qrx_pipe.sv; \
	  grep -q "BATCH_SLOTS = $$slots" $$folder/rtl/qrx_pipe.sv || { echo "BATCH_SLOTS not found in qrx_pipe.sv"; exit 1; }; \
	  $(MAKE) -s bench-build-folder BENCH_FOLDER=$$folder BENCH_FOLDER_RTL="$(addprefix $$folder/rtl/,$(notdir $(BENCH_RTL)))" || exit 1; \
	  $(PINNED) $$folder/obj/bench $(call bench_plusargs,workload) > $$folder/workload.log 2>&1; \
	  $(PINNED) $$folder/obj/bench $(call bench_plusargs,batch) > $$folder/batch.log 2>&1; \
	  echo "BATCH_SLOTS $$slots:"; grep -E '^(FIGURE|BENCH)' $$folder/workload.log | sed 's/^/  /'; \
	  echo "  batch run: $$(grep -E '^BENCH' $$folder/batch.log), $$(grep -E '^FIGURE batch_slots_seen' $$folder/batch.log)"; \
	  grep -q '^BENCH PASS' $$folder/workload.log || failed=1; \
	done; exit $$failed

.PHONY: bench-build-folder
bench-build-folder:
	$(call bench_build,$(BENCH_FOLDER),$(BENCH_FOLDER_RTL))

# FOUR-STATE RUNS
# The same runs in the project's simulator, compiled from the sources for each run.
# BENCH_SIM_RUNS picks some of them.
BENCH_SIM_RUNS ?= $(BENCH_RUNS)
BENCH_SIM_SEED := 1

.PHONY: bench-sim
bench-sim:
	@mkdir -p $(BENCH_BUILD)/sim; failed=0; for run in $(BENCH_SIM_RUNS); do \
	  args=$$(python3 -c "import json; print(json.load(open('$(BENCH_JSON)'))['bench']['plusargs']['$$run'])"); \
	  $(call SIM,qrx_tb,$(BENCH_SIM_SEED),,$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)) $$args \
	    > $(BENCH_BUILD)/sim/$$run.log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/sim/$$run.log | tail -1); \
	  echo "$$run: $${verdict:-no verdict}, exit status $$status"; \
	  [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; exit $$failed
