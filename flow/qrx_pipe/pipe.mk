# Partition flow: synthesis, floorplan, placement and the checks that CI runs
# on the placed partition.
PIPE_BUILD := build/qrx_pipe
PIPE_DESIGN := designs/qrx_pipe.json
ifndef PIPE_RTL
PIPE_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(PIPE_DESIGN))
endif
PIPE_SDC := constraints/qrx_pipe.sdc
PIPE_SETTINGS := flow/qrx_pipe/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl $(PNR_HOOKS) $(PIPE_SDC)
PIPE_SLVT_LIMIT := 25

# Layout stages in order, and the latest one that has a database
PIPE_STAGES := place cts grt route final
PIPE_LATEST ?= $(lastword place $(foreach stage,$(PIPE_STAGES),$(if $(wildcard $(PIPE_BUILD)/$(stage).odb),$(stage))))

.PHONY: synth-pipe floorplan-pipe place-pipe clock-pipe global-route-pipe route-pipe final-pipe gds-pipe pipe views-pipe picture-pipe ir-pipe checks-pipe targets-pipe targets-pipe-final equivalence-pipe equivalence-route-pipe early-pipe ci-flow pipe-always

synth-pipe: $(PIPE_BUILD)/synth.v
floorplan-pipe: $(PIPE_BUILD)/floorplan.odb
place-pipe: $(PIPE_BUILD)/place.odb
clock-pipe: $(PIPE_BUILD)/cts.odb
global-route-pipe: $(PIPE_BUILD)/grt.odb
route-pipe: $(PIPE_BUILD)/route.odb
final-pipe: $(PIPE_BUILD)/final.odb
gds-pipe: $(PIPE_BUILD)/qrx_pipe.gds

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

$(PIPE_BUILD)/cts.key: $(PIPE_BUILD)/place.odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/clock.tcl,$(PNR_VERSION))

$(PIPE_BUILD)/grt.key: $(PIPE_BUILD)/cts.odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/global_route.tcl,$(PNR_VERSION))

$(PIPE_BUILD)/route.key: $(PIPE_BUILD)/grt.odb pipe-always
	$(call pipe_key,$< $(PIPE_BUILD)/grt.guide $(PIPE_SETTINGS) flow/qrx_pipe/route.tcl,$(PNR_VERSION))

$(PIPE_BUILD)/final.key: $(PIPE_BUILD)/route.odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/final.tcl,$(PNR_VERSION))

$(PIPE_BUILD)/gds.key: $(PIPE_BUILD)/final.odb pipe-always
	$(call pipe_key,$(PIPE_BUILD)/final.def flow/lib/asap7.tcl flow/lib/merge_gds.py,$(KLAYOUT_VERSION))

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

$(PIPE_BUILD)/cts.odb: $(PIPE_BUILD)/cts.key
	rm -f $@
	$(PNR) flow/qrx_pipe/clock.tcl > $(PIPE_BUILD)/cts.log 2>&1 || { tail -40 $(PIPE_BUILD)/cts.log; exit 1; }
	@grep -h "^CLOCK\|^FIGURES" $(PIPE_BUILD)/cts.log

$(PIPE_BUILD)/grt.odb: $(PIPE_BUILD)/grt.key
	rm -f $@
	$(PNR) flow/qrx_pipe/global_route.tcl > $(PIPE_BUILD)/grt.log 2>&1 || { tail -40 $(PIPE_BUILD)/grt.log; exit 1; }
	@grep -h "^ROUTE\|^FIGURES" $(PIPE_BUILD)/grt.log

$(PIPE_BUILD)/route.odb: $(PIPE_BUILD)/route.key
	rm -f $@
	$(PNR) flow/qrx_pipe/route.tcl > $(PIPE_BUILD)/route.log 2>&1 || { tail -40 $(PIPE_BUILD)/route.log; exit 1; }
	@grep -h "^FIGURES" $(PIPE_BUILD)/route.log

$(PIPE_BUILD)/final.odb: $(PIPE_BUILD)/final.key
	rm -f $@
	$(PNR) flow/qrx_pipe/final.tcl > $(PIPE_BUILD)/final.log 2>&1 || { tail -40 $(PIPE_BUILD)/final.log; exit 1; }
	@grep -h "^FIGURES" $(PIPE_BUILD)/final.log

# GDS
# The filled layout with the cell libraries' own layouts. The SRAM models
# have none in the kit and stay empty.
KLAYOUT_VERSION := $(shell klayout -v 2>&1)
PIPE_KIT = $(shell echo 'source flow/lib/asap7.tcl; puts "$(1)"' | tclsh)

$(PIPE_BUILD)/qrx_pipe.gds: $(PIPE_BUILD)/gds.key
	rm -f $@
	$(PINNED) klayout -zz -r flow/lib/merge_gds.py -rd top=qrx_pipe -rd def=$(PIPE_BUILD)/final.def -rd out=$@ \
		-rd tech="$(call PIPE_KIT,$$platform_dir/KLayout/asap7.lyt)" \
		-rd lefs="$(call PIPE_KIT,$$tech_lef $$cell_lefs $$macro_lefs)" \
		-rd gds="$(call PIPE_KIT,$$cell_gds)" -rd empty='fake.*' > $(PIPE_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(PIPE_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(PIPE_BUILD)/gds.log

# ROUTED PARTITION
# The views are made in a second make, which then finds the filled database.
pipe: $(PIPE_BUILD)/qrx_pipe.gds
	$(MAKE) --no-print-directory views-pipe PIPE_LATEST=final

# VIEWS
# Abstract and one timing view a corner for the top, from the latest stage
# database that exists.
PIPE_VIEWS := $(addprefix $(PIPE_BUILD)/qrx_pipe,.lef _SS.lib _TT.lib _FF.lib _SS.clock _TT.clock _FF.clock)

views-pipe: $(PIPE_VIEWS)

$(PIPE_BUILD)/views.key: $(PIPE_BUILD)/$(PIPE_LATEST).odb pipe-always
	$(call pipe_key,$< $(PIPE_SETTINGS) flow/qrx_pipe/views.tcl,$(PNR_VERSION) $(PIPE_LATEST))

$(PIPE_VIEWS) &: $(PIPE_BUILD)/views.key
	rm -f $(PIPE_VIEWS)
	for corner in SS TT FF; do \
		VIEW_STAGE=$(PIPE_LATEST) VIEW_CORNER=$$corner $(PNR) flow/qrx_pipe/views.tcl > $(PIPE_BUILD)/views_$$corner.log 2>&1 \
			|| { tail -20 $(PIPE_BUILD)/views_$$corner.log; rm -f $(PIPE_VIEWS); exit 1; }; \
		grep -h "^VIEWS" $(PIPE_BUILD)/views_$$corner.log; \
	done

# PICTURE
picture-pipe: $(PIPE_BUILD)/$(PIPE_LATEST).odb
	echo 'set argv {asap7 $(PIPE_BUILD)/$(PIPE_LATEST).def $(PIPE_BUILD)/$(PIPE_LATEST).png}; source flow/lib/picture.tcl' | \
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

# The routed partition's cell mix
targets-pipe-final: $(PIPE_BUILD)/final.odb
	tclsh flow/lib/cell_mix.tcl $(PIPE_BUILD)/final.v $(PIPE_SLVT_LIMIT)

equivalence-pipe: $(PIPE_BUILD)/place.odb
	$(EQUIVALENCE) qrx_pipe $(PIPE_BUILD)/equivalence $(PIPE_BUILD)/place.v $(PIPE_BUILD)/stages $(PIPE_RTL) \
		> $(PIPE_BUILD)/equivalence.log 2>&1; status=$$?; tail -3 $(PIPE_BUILD)/equivalence.log; exit $$status

# The routed netlist, before fill, proved against the RTL
equivalence-route-pipe: $(PIPE_BUILD)/route.odb
	$(EQUIVALENCE) qrx_pipe $(PIPE_BUILD)/equivalence_route $(PIPE_BUILD)/route.v $(PIPE_BUILD)/stages $(PIPE_RTL) \
		> $(PIPE_BUILD)/equivalence_route.log 2>&1; status=$$?; tail -3 $(PIPE_BUILD)/equivalence_route.log; exit $$status

early-pipe: $(PIPE_BUILD)/place.odb
	$(PINNED) signoff run signoff/qrx_pipe.toml --early $(PIPE_BUILD)/place.def -j 4 --out $(PIPE_BUILD)/early

ci-flow: checks-pipe equivalence-pipe targets-pipe
