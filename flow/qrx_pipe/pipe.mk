# Partition flow: synthesis, floorplan, placement and the checks that CI runs
# on the placed partition.
PIPE_BUILD := build/qrx_pipe
PIPE_DESIGN := designs/qrx_pipe.json
ifndef PIPE_RTL
PIPE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PIPE_DESIGN))
endif
PIPE_SDC := constraints/qrx_pipe.sdc
PIPE_SETTINGS := flow/qrx_pipe/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl $(PIPE_SDC)
PIPE_SLVT_LIMIT := 25

.PHONY: synth-pipe floorplan-pipe place-pipe views-pipe picture-pipe ir-pipe checks-pipe targets-pipe equivalence-pipe early-pipe ci-flow pipe-always

synth-pipe: $(PIPE_BUILD)/synth.v
floorplan-pipe: $(PIPE_BUILD)/floorplan.odb
place-pipe: $(PIPE_BUILD)/place.odb

# STAGE KEYS
# A stage reruns when the content of its inputs (the database of the stage
# before included) or the tool's version changes, whatever the files' dates.
define pipe_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(PIPE_BUILD)/synth.key: pipe-always
	$(call pipe_key,$(PIPE_RTL) $(PIPE_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl,$(SYNTH_VERSION))

$(PIPE_BUILD)/floorplan.key: $(PIPE_BUILD)/synth.v pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) $(addprefix flow/qrx_pipe/,floorplan.tcl pins.tcl grid.tcl scan.tcl),$(PNR_VERSION))

$(PIPE_BUILD)/place.key: $(PIPE_BUILD)/floorplan.odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) $(addprefix flow/qrx_pipe/,place.tcl scan.tcl),$(PNR_VERSION))

pipe-always:

# STAGES
# A failed stage leaves no database, so the next make runs it again.
$(PIPE_BUILD)/synth.v: $(PIPE_BUILD)/synth.key
	rm -f $@
	$(SYNTH) qrx_pipe $(PIPE_BUILD) $(PIPE_SDC) $(PIPE_RTL) > $(PIPE_BUILD)/synth.log 2>&1 || { tail -40 $(PIPE_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(PIPE_BUILD)/synth.log
	tclsh flow/lib/cell_mix.tcl $@ $(PIPE_SLVT_LIMIT)

$(PIPE_BUILD)/floorplan.odb: $(PIPE_BUILD)/floorplan.key
	rm -f $@
	$(PNR) flow/qrx_pipe/floorplan.tcl > $(PIPE_BUILD)/floorplan.log 2>&1 || { tail -40 $(PIPE_BUILD)/floorplan.log; exit 1; }
	@grep -h "^PROJECTION\|^REGIONS\|^SCAN\|^FIGURES" $(PIPE_BUILD)/floorplan.log

$(PIPE_BUILD)/place.odb: $(PIPE_BUILD)/place.key
	rm -f $@
	$(PNR) flow/qrx_pipe/place.tcl > $(PIPE_BUILD)/place.log 2>&1 || { tail -40 $(PIPE_BUILD)/place.log; exit 1; }
	@grep -h "^SCAN\|^FIGURES" $(PIPE_BUILD)/place.log

# VIEWS
# Abstract and one timing view a corner for the top, from the latest stage
# database that exists.
PIPE_STAGES := place
PIPE_VIEW_STAGE ?= $(lastword place $(foreach stage,$(PIPE_STAGES),$(if $(wildcard $(PIPE_BUILD)/$(stage).odb),$(stage))))
PIPE_VIEWS := $(addprefix $(PIPE_BUILD)/qrx_pipe,.lef _SS.lib _TT.lib _FF.lib)

views-pipe: $(PIPE_VIEWS)

$(PIPE_BUILD)/views.key: $(PIPE_BUILD)/$(PIPE_VIEW_STAGE).odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/views.tcl,$(PNR_VERSION) $(PIPE_VIEW_STAGE))

$(PIPE_VIEWS) &: $(PIPE_BUILD)/views.key
	rm -f $(PIPE_VIEWS)
	for corner in SS TT FF; do \
		VIEW_STAGE=$(PIPE_VIEW_STAGE) VIEW_CORNER=$$corner $(PNR) flow/qrx_pipe/views.tcl > $(PIPE_BUILD)/views_$$corner.log 2>&1 \
			|| { tail -20 $(PIPE_BUILD)/views_$$corner.log; rm -f $(PIPE_VIEWS); exit 1; }; \
		grep -h "^VIEWS" $(PIPE_BUILD)/views_$$corner.log; \
	done

# PICTURE
picture-pipe: $(PIPE_BUILD)/place.odb
	echo 'set argv {asap7 $(PIPE_BUILD)/place.def $(PIPE_BUILD)/place.png}; source flow/lib/picture.tcl' | \
		QT_QPA_PLATFORM=offscreen $(PINNED) openroad -no_splash -exit -threads 4 > $(PIPE_BUILD)/picture.log 2>&1

# EARLY IR DROP
ir-pipe: $(PIPE_BUILD)/place.odb
	$(PNR) flow/qrx_pipe/early_ir.tcl > $(PIPE_BUILD)/ir.log 2>&1 || { tail -20 $(PIPE_BUILD)/ir.log; exit 1; }
	@grep -h "^Net\|Total power\|Worstcase IR\|Percentage" $(PIPE_BUILD)/ir.log

# CHECKS
# The placed partition must be legal, joined to its supplies and fully
# constrained in both modes, meet its floorplan, scan and cell-mix targets,
# and equal the RTL.
checks-pipe: $(PIPE_BUILD)/place.odb
	for mode in func shift; do \
		SIGNOFF_MODE=$$mode $(call pnr_strict,flow/qrx_pipe/flow_checks.tcl) > $(PIPE_BUILD)/checks_$$mode.log 2>&1 \
			|| { tail -20 $(PIPE_BUILD)/checks_$$mode.log; exit 1; }; \
		grep -h "^CHECK" $(PIPE_BUILD)/checks_$$mode.log; \
	done

targets-pipe: $(PIPE_BUILD)/place.odb
	$(PNR) flow/qrx_pipe/targets.tcl > $(PIPE_BUILD)/targets.log 2>&1; status=$$?; \
		grep -h "^TARGET\|^Error" $(PIPE_BUILD)/targets.log; exit $$status

equivalence-pipe: $(PIPE_BUILD)/place.odb
	$(EQUIVALENCE) qrx_pipe $(PIPE_BUILD)/equivalence $(PIPE_BUILD)/place.v $(PIPE_BUILD)/stages $(PIPE_RTL) \
		> $(PIPE_BUILD)/equivalence.log 2>&1; status=$$?; tail -3 $(PIPE_BUILD)/equivalence.log; exit $$status

early-pipe: $(PIPE_BUILD)/place.odb
	$(PINNED) signoff run signoff/qrx_pipe.toml --early $(PIPE_BUILD)/place.def -j 4 --out $(PIPE_BUILD)/early

ci-flow: checks-pipe equivalence-pipe targets-pipe
