# ECO revision: a script on each level's frozen base database, timed to the
# ECO's constraints. The partition ECO serves all eight instances, and the
# top's ECO reads its views.
ECO_PIPE_BUILD := build/qrx_pipe_eco
ECO_TOP_BUILD := build/qrx_top_eco
ECO_PIPE_VIEWS := $(addprefix $(ECO_PIPE_BUILD)/qrx_pipe,.lef _SS.lib _TT.lib _FF.lib)
ECO_TOP_CPUS ?= 3-6

.PHONY: eco eco-pipe eco-top eco-changes eco-clock-cells targets-pipe-eco targets-top-eco signoff-eco-pipe signoff-eco-top eco-always

eco: eco-pipe eco-top
eco-pipe: $(ECO_PIPE_BUILD)/qrx_pipe.gds $(ECO_PIPE_VIEWS)
eco-top: $(ECO_TOP_BUILD)/qrx_top.gds

$(ECO_TOP_BUILD)/% eco-top: private CPUS = $(ECO_TOP_CPUS)
$(ECO_TOP_BUILD)/% eco-top: private THREADS = 4

# PARTITION
$(ECO_PIPE_BUILD)/final.key: build/qrx_pipe/final.odb eco-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/lib/eco.tcl $(PNR_ECO_HOOKS) flow/qrx_pipe/eco.tcl constraints/qrx_pipe_eco.sdc,$(PNR_VERSION))

$(ECO_PIPE_BUILD)/final.odb: $(ECO_PIPE_BUILD)/final.key
	rm -f $@
	$(PNR_ECO) flow/qrx_pipe/eco.tcl > $(ECO_PIPE_BUILD)/eco.log 2>&1 || { tail -40 $(ECO_PIPE_BUILD)/eco.log; exit 1; }
	@grep -h "^FIGURES\|^ECO" $(ECO_PIPE_BUILD)/eco.log

$(ECO_PIPE_BUILD)/gds.key: $(ECO_PIPE_BUILD)/final.odb eco-always
	$(call pipe_key,$(ECO_PIPE_BUILD)/final.def flow/lib/asap7.tcl flow/lib/merge_gds.py,$(KLAYOUT_VERSION))

$(ECO_PIPE_BUILD)/qrx_pipe.gds: $(ECO_PIPE_BUILD)/gds.key
	rm -f $@
	$(PINNED) klayout -zz -r flow/lib/merge_gds.py -rd top=qrx_pipe -rd def=$(ECO_PIPE_BUILD)/final.def -rd out=$@ \
		-rd tech="$(call PIPE_KIT,$$platform_dir/KLayout/asap7.lyt)" \
		-rd lefs="$(call PIPE_KIT,$$tech_lef $$cell_lefs $$macro_lefs)" \
		-rd gds="$(call PIPE_KIT,$$cell_gds)" -rd empty='fake.*' > $(ECO_PIPE_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(ECO_PIPE_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_PIPE_BUILD)/gds.log

$(ECO_PIPE_BUILD)/views.key: $(ECO_PIPE_BUILD)/final.odb eco-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/views.tcl,$(PNR_VERSION))

$(ECO_PIPE_VIEWS) &: $(ECO_PIPE_BUILD)/views.key
	rm -f $(ECO_PIPE_VIEWS)
	for corner in SS TT FF; do \
		VIEW_BUILD=$(ECO_PIPE_BUILD) VIEW_STAGE=final VIEW_CORNER=$$corner $(PNR) flow/qrx_pipe/views.tcl \
			> $(ECO_PIPE_BUILD)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_PIPE_BUILD)/views_$$corner.log; rm -f $(ECO_PIPE_VIEWS); exit 1; }; \
		grep -h "^VIEWS" $(ECO_PIPE_BUILD)/views_$$corner.log; \
	done

# TOP
$(ECO_TOP_BUILD)/final.key: build/qrx_top/final.odb $(ECO_PIPE_VIEWS) eco-always
	$(call top_key,$< $(TOP_SETTINGS) $(ECO_PIPE_VIEWS) flow/lib/eco.tcl $(PNR_ECO_HOOKS) $(PNR_ECO_TOP_HOOKS) flow/qrx_top/eco.tcl flow/lib/extract.tcl \
		constraints/qrx_top_eco.sdc,$(PNR_VERSION))

$(ECO_TOP_BUILD)/final.odb: $(ECO_TOP_BUILD)/final.key
	rm -f $@
	$(PNR_ECO_TOP) flow/qrx_top/eco.tcl > $(ECO_TOP_BUILD)/eco.log 2>&1 || { tail -40 $(ECO_TOP_BUILD)/eco.log; exit 1; }
	@grep -h "^FIGURES\|^ECO" $(ECO_TOP_BUILD)/eco.log

$(ECO_TOP_BUILD)/gds.key: $(ECO_TOP_BUILD)/final.odb $(ECO_PIPE_BUILD)/qrx_pipe.gds eco-always
	$(call top_key,$(ECO_TOP_BUILD)/final.def $(ECO_PIPE_BUILD)/qrx_pipe.gds flow/lib/merge_gds.py,$(KLAYOUT_VERSION))

$(ECO_TOP_BUILD)/qrx_top.gds: $(ECO_TOP_BUILD)/gds.key
	rm -f $@
	$(PINNED) klayout -zz -r flow/lib/merge_gds.py -rd top=qrx_top -rd def=$(ECO_TOP_BUILD)/final.def -rd out=$@ \
		-rd tech="$(call PIPE_KIT,$$platform_dir/KLayout/asap7.lyt)" \
		-rd lefs="$(call PIPE_KIT,$$tech_lef $$cell_lefs $$macro_lefs) $(ECO_PIPE_BUILD)/qrx_pipe.lef" \
		-rd gds="$(call PIPE_KIT,$$cell_gds) $(ECO_PIPE_BUILD)/qrx_pipe.gds" -rd empty='fake.*' -rd blocks=qrx_pipe \
		> $(ECO_TOP_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_TOP_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_TOP_BUILD)/gds.log

# SIGN-OFF
signoff-eco-pipe:
	$(MAKE) --no-print-directory eco-pipe
	$(MAKE) --no-print-directory run-qrx_pipe_eco

signoff-eco-top:
	$(MAKE) --no-print-directory eco-top
	$(MAKE) --no-print-directory run-qrx_top_eco

# CHECKS
# The floorplan, scan and cell-mix targets that sign-off does not measure, on
# each ECO level's final database and netlist: the partition's as the base's
# (its pins are frozen), the top's to the ECO's plan (command pins south, the
# moved registers on the room's clock leaves and scan enable buffers).
targets-pipe-eco: $(ECO_PIPE_BUILD)/final.odb
	TARGETS_BUILD=$(ECO_PIPE_BUILD) TARGETS_STAGE=final $(PNR) flow/qrx_pipe/targets.tcl > $(ECO_PIPE_BUILD)/targets.log 2>&1; \
		status=$$?; grep -h "^TARGET\|^Error" $(ECO_PIPE_BUILD)/targets.log; exit $$status
	tclsh flow/lib/cell_mix.tcl $(ECO_PIPE_BUILD)/final.v $(PIPE_SLVT_LIMIT)

targets-top-eco: $(ECO_TOP_BUILD)/final.odb
	TARGETS_REVISION=eco TARGETS_STAGE=final $(PNR) flow/qrx_top/targets.tcl > $(ECO_TOP_BUILD)/targets_final.log 2>&1; \
		status=$$?; grep -h "^TARGET\|^Error" $(ECO_TOP_BUILD)/targets_final.log; exit $$status
	tclsh flow/lib/cell_mix.tcl $(ECO_TOP_BUILD)/final.v $(TOP_SLVT_LIMIT)

# CHANGES
# Cells added and moved against each level's limit: 2% of the partition's
# cells and 5% of the top's, fill and taps left out.
eco-changes:
	python3 tests/eco/eco_changes.py build/qrx_pipe/final.def $(ECO_PIPE_BUILD)/final.def --limit-pct 2 --level qrx_pipe
	python3 tests/eco/eco_changes.py build/qrx_top/final.def $(ECO_TOP_BUILD)/final.def --limit-pct 5 --level qrx_top

# Clock cells of both revisions: count, masters, places and the nets between
# them equal, register sinks free to move
eco-clock-cells:
	python3 tests/eco/clock_cells.py build/qrx_pipe/final.def $(ECO_PIPE_BUILD)/final.def --level qrx_pipe
	python3 tests/eco/clock_cells.py build/qrx_top/final.def $(ECO_TOP_BUILD)/final.def --level qrx_top
