# MISS LINK
# Latency and sustained rates of the miss links, with and without the
# register stage of pipes 0 to 3, from the slices, the links and the merge.
MISS_LINK_BUILD := build/miss_link
MISS_LINK_RTL := $(addprefix rtl/,qrx_pkg.sv qrx_clock_gate.sv qrx_shift_fifo.sv qrx_link_stages.sv qrx_counters.sv qrx_slice.sv qrx_miss_merge.sv) \
	models/ICGx1_ASAP7_75t_R.v tests/miss_link/miss_link_tb.sv

.PHONY: miss-link

miss-link:
	@mkdir -p $(MISS_LINK_BUILD)
	@$(PINNED) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module miss_link_tb \
		-Mdir $(MISS_LINK_BUILD)/obj -j $(THREADS) $(MISS_LINK_RTL) > $(MISS_LINK_BUILD)/build.log 2>&1 \
		|| { tail -20 $(MISS_LINK_BUILD)/build.log; exit 1; }
	@$(MISS_LINK_BUILD)/obj/Vmiss_link_tb > $(MISS_LINK_BUILD)/run.log 2>&1; status=$$?; \
		grep "^LINK" $(MISS_LINK_BUILD)/run.log; [ $$status -eq 0 ] && [ $$(grep -c "^LINK" $(MISS_LINK_BUILD)/run.log) -eq 7 ]
