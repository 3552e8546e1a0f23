# MISS LINK
# Latency and sustained rate of one pipe's miss link, with and without the
# register stage of pipes 0 to 3, from the slice, the link and the merge.
MISS_LINK_BUILD := build/miss_link
MISS_LINK_RTL := $(addprefix rtl/,qrx_pkg.sv qrx_clock_gate.sv qrx_shift_fifo.sv qrx_link_stages.sv qrx_counters.sv qrx_slice.sv qrx_miss_merge.sv) \
	models/ICGx1_ASAP7_75t_R.v tests/miss_link/miss_link_tb.sv

.PHONY: miss-link

miss-link:
	@for stages in 0 1; do \
		$(PINNED) verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module miss_link_tb -GSTAGES=$$stages \
			-Mdir $(MISS_LINK_BUILD)/stages$$stages -j $(THREADS) $(MISS_LINK_RTL) > $(MISS_LINK_BUILD)/build$$stages.log 2>&1 \
			|| { tail -20 $(MISS_LINK_BUILD)/build$$stages.log; exit 1; }; \
		$(MISS_LINK_BUILD)/stages$$stages/Vmiss_link_tb | grep "^LINK" || exit 1; \
	done
