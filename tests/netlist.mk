# NETLISTS
NETLIST_BUILD := build/netlist_checks
NETLIST_CPUS ?= 11-14
NETLIST_SEED ?= 1
NETLIST_TIMEOUT ?= 3600
PIPE_NETLIST ?= build/qrx_pipe/final.v

# The top's latest stage whose netlist is no older than the stage before it,
# so that a netlist left from an earlier run of the flow is passed over
TOP_STAGES := place cts grt route final
ifndef TOP_NETLIST
TOP_NETLIST := $(shell latest=; for stage in $(TOP_STAGES); do file=build/qrx_top/$$stage.v; \
	if [ -f $$file ] && { [ -z "$$latest" ] || [ ! $$file -ot $$latest ]; }; then latest=$$file; fi; done; echo $$latest)
endif

# The kit has Verilog models of its RVT cells only, so the copies that the
# runs read name the RVT twin of every LVT and SLVT cell.
ASAP7_CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
NETLIST_LIBRARIES := $(wildcard $(ASAP7_CELLS)/asap7sc7p5t_*.v) $(ASAP7_CELLS)/empty.v
NETLIST_MODELS := $(wildcard models/*.v)
NETLIST_RENAME := s/_ASAP7_75t_(SL|L) /_ASAP7_75t_R /

NETLIST_TARGETS := scan-shift-pipe scan-shift-top reset-x-pipe reset-x-top
$(NETLIST_TARGETS) netlist-checks: private CPUS = $(NETLIST_CPUS)
$(NETLIST_TARGETS) netlist-checks: private THREADS = 4

.PHONY: $(NETLIST_TARGETS) netlist-checks netlist-checks-eco

# $(call netlist_check,TARGET,FOLDER,NETLIST,PARTITION NETLIST,BENCH,SOURCES)
# Copies the netlists, traces the scan chains for a scan bench, runs the bench
# and prints the verdict: the bench's own summary, or the first fault found.
define netlist_check
( folder=$(NETLIST_BUILD)/$(2); rm -rf $$folder; mkdir -p $$folder; \
  verdict () { echo "$(1): $$*"; [ "$$1" = PASS ]; exit; }; \
  [ -n "$(3)" ] || verdict FAIL no netlist given; \
  for netlist in $(3) $(4); do [ -s $$netlist ] || verdict FAIL no netlist $$netlist; done; \
  $(if $(4),sed -E '$(NETLIST_RENAME)' $(4) > $$folder/partition.v;) \
  sed -E '$(NETLIST_RENAME)' $(3) > $$folder/design.v; \
  fault=; \
  $(if $(filter scan-%,$(1)),$(PINNED) python3 tests/scan/chains.py $(3) $(if $(4),--partition $(4)) --out $$folder/chains.txt \
	> $$folder/trace.log 2>&1 || { fault=$$(grep -m1 -v '^TRACE \(PASS\|FAIL\|[a-z_]*:\)' $$folder/trace.log | sed 's/^TRACE //'); \
	fault="$${fault:-chain trace ended with an error} (chain trace)"; };) \
  timeout $(NETLIST_TIMEOUT) $(call SIM,$(5),$(NETLIST_SEED),$(NETLIST_LIBRARIES),$(NETLIST_MODELS) \
	$(if $(4),$$folder/partition.v) $$folder/design.v $(6)) $(if $(filter scan-%,$(1)),+chains=$$folder/chains.txt) \
	> $$folder/simulation.log 2>&1; \
  status=$$?; \
  summary=$$(grep -m1 '^\(SCAN\|RESET\) PASS' $$folder/simulation.log | cut -d' ' -f3-); \
  [ $$status -ne 124 ] || fault=$${fault:-timed out after $(NETLIST_TIMEOUT) s}; \
  [ $$status -eq 0 ] && [ -n "$$summary" ] || fault=$${fault:-$$(grep -v '^\(SCAN\|RESET\) PASS' $$folder/simulation.log | grep -m1 '^\(SCAN\|RESET\) ' | cut -d' ' -f2-)}; \
  [ $$status -eq 0 ] && [ -n "$$summary" ] || fault=$${fault:-simulation ended with status $$status and no verdict}; \
  [ -z "$$fault" ] || verdict FAIL $$fault, on $(3), see $$folder; \
  verdict PASS $$summary, on $(3) )
endef

check_scan-shift-pipe = $(call netlist_check,scan-shift-pipe,scan_pipe,$(PIPE_NETLIST),,pipe_tb,tests/scan/scan_shift.sv tests/scan/pipe_tb.sv)
check_scan-shift-top = $(call netlist_check,scan-shift-top,scan_top,$(TOP_NETLIST),$(PIPE_NETLIST),top_tb,tests/scan/scan_shift.sv tests/scan/top_tb.sv)
check_reset-x-pipe = $(call netlist_check,reset-x-pipe,reset_pipe,$(PIPE_NETLIST),,pipe_reset_tb,tests/reset/pipe_reset_tb.sv)
check_reset-x-top = $(call netlist_check,reset-x-top,reset_top,$(TOP_NETLIST),$(PIPE_NETLIST),top_reset_tb,tests/reset/top_reset_tb.sv)

$(NETLIST_TARGETS):
	@$(check_$@)

# All four, each whatever the others gave
netlist-checks:
	@failed=0; \
	$(foreach target,$(NETLIST_TARGETS),$(check_$(target)) || failed=$$((failed + 1));) \
	echo "netlist-checks: $$((4 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# The same four on the ECO revision's final netlists, in a folder of their own
netlist-checks-eco:
	@$(MAKE) --no-print-directory netlist-checks PIPE_NETLIST=build/qrx_pipe_eco/final.v \
		TOP_NETLIST=build/qrx_top_eco/final.v NETLIST_BUILD=build/netlist_checks_eco
