# Unit test of the lookup unit: make -f tests/lookup/lookup.mk lookup-test
LOOKUP_TEST_BUILD := build/lookup_test
LOOKUP_TEST_RUNS := fill chosen walk keys cases reset misc
LOOKUP_TEST_SEED ?= 1
LOOKUP_TEST_CPUS ?= 0-3

.PHONY: lookup-test
lookup-test:
	mkdir -p $(LOOKUP_TEST_BUILD)
	taskset -c $(LOOKUP_TEST_CPUS) verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module qrx_lookup_tb -f tests/lookup/files.f \
	  --Mdir $(LOOKUP_TEST_BUILD)/obj -o qrx_lookup_tb > $(LOOKUP_TEST_BUILD)/build.log 2>&1
	@failed=0; for run in $(LOOKUP_TEST_RUNS); do \
	  $(LOOKUP_TEST_BUILD)/obj/qrx_lookup_tb +test=$$run +verilator+seed+$(LOOKUP_TEST_SEED) +verilator+rand+reset+2 \
	    > $(LOOKUP_TEST_BUILD)/$$run.log 2>&1; \
	  if grep -q '^PASS' $(LOOKUP_TEST_BUILD)/$$run.log; then echo "$$run: pass"; else echo "$$run: FAIL"; failed=1; fi; \
	done; exit $$failed
