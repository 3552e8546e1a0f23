# CYCLE EXACTNESS
# Each level's ECO netlist against the base's, partition first. The top reads
# the partition as a box, so the two levels together cover the block.
CYCLE_BUILD := build/cycle_exact
CYCLE_CPUS ?= 11-14
CYCLE_PIPE_BASE ?= build/qrx_pipe/final.v
CYCLE_PIPE_ECO ?= build/qrx_pipe_eco/final.v
CYCLE_TOP_BASE ?= build/qrx_top/final.v
CYCLE_TOP_ECO ?= build/qrx_top_eco/final.v
CYCLE_TOP_CLOCKS := clk ring_clk

CYCLE_TARGETS := cycle-exact-pipe cycle-exact-top
$(CYCLE_TARGETS) cycle-exact: private CPUS = $(CYCLE_CPUS)
$(CYCLE_TARGETS) cycle-exact: private THREADS = 4

.PHONY: $(CYCLE_TARGETS) cycle-exact

check_cycle-exact-pipe = $(CYCLE_EXACT) qrx_pipe $(CYCLE_BUILD)/pipe $(CYCLE_PIPE_BASE) $(CYCLE_PIPE_ECO) \
	> $(CYCLE_BUILD)/pipe.log 2>&1; status=$$?; tail -1 $(CYCLE_BUILD)/pipe.log; [ $$status -eq 0 ]
check_cycle-exact-top = CYCLE_EXACT_CLOCKS="$(CYCLE_TOP_CLOCKS)" $(CYCLE_EXACT) qrx_top $(CYCLE_BUILD)/top \
	$(CYCLE_TOP_BASE) $(CYCLE_TOP_ECO) $(CYCLE_PIPE_BASE) \
	> $(CYCLE_BUILD)/top.log 2>&1; status=$$?; tail -1 $(CYCLE_BUILD)/top.log; [ $$status -eq 0 ]

$(CYCLE_TARGETS):
	@mkdir -p $(CYCLE_BUILD); $(check_$@)

# Both levels, each whatever the other gave
cycle-exact:
	@mkdir -p $(CYCLE_BUILD); failed=0; \
	$(foreach target,$(CYCLE_TARGETS),( $(check_$(target)) ) || failed=$$((failed + 1));) \
	echo "cycle-exact: $$((2 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
