# Top flow: synthesis with the partitions as black boxes, floorplan,
# placement, clock tree and global route, and the checks of the top's own
# floorplan targets.
TOP_BUILD := build/qrx_top
TOP_DESIGN := designs/qrx_top.json
ifndef TOP_RTL
TOP_RTL := $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(TOP_DESIGN))
endif
TOP_SDC := constraints/qrx_top.sdc
TOP_SETTINGS := flow/qrx_top/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl $(TOP_SDC)
TOP_SLVT_LIMIT := 25

# The partition's abstract and timing views, written by its own flow
TOP_PARTITION := qrx_pipe
TOP_PARTITION_VIEWS := $(addprefix build/qrx_pipe/qrx_pipe,.lef _SS.lib _TT.lib _FF.lib _SS.clock)

# Runs of the top take four threads on cores of their own, and the
# partition that they read keeps its own count.
TOP_CPUS ?= 3-6
TOP_TARGETS := synth-top floorplan-top place-top cts-top grt-top route-top repair-top final-top gds-top top picture-top targets-top early-top ir-top \
	additions-top
$(TOP_BUILD)/% $(TOP_TARGETS): private CPUS = $(TOP_CPUS)
$(TOP_BUILD)/% $(TOP_TARGETS): private THREADS = 4

.PHONY: $(TOP_TARGETS) top-always

synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/route.odb
repair-top: $(TOP_BUILD)/repair.odb
final-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/qrx_top.gds
top: gds-top

# STAGE KEYS
# A stage reruns when the content of its inputs (the database of the stage
# before included) or the tool's version changes, whatever the files' dates.
define top_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

$(TOP_BUILD)/synth.key: top-always
	$(call top_key,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl,$(SYNTH_VERSION))

$(TOP_BUILD)/floorplan.key: $(TOP_BUILD)/synth.v $(TOP_PARTITION_VIEWS) top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_pipe/scan.tcl \
		$(addprefix flow/qrx_top/,floorplan.tcl regions.tcl pins.tcl grid.tcl scan.tcl),$(PNR_VERSION))

$(TOP_BUILD)/place.key: $(TOP_BUILD)/floorplan.odb top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_pipe/scan.tcl \
		$(addprefix flow/qrx_top/,place.tcl scan.tcl),$(PNR_VERSION))

$(TOP_BUILD)/cts.key: $(TOP_BUILD)/place.odb top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_top/clock.tcl flow/qrx_top/balance.tcl,$(PNR_VERSION))

$(TOP_BUILD)/grt.key: $(TOP_BUILD)/cts.odb top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_top/global_route.tcl flow/qrx_top/balance.tcl,$(PNR_VERSION))

$(TOP_BUILD)/route.key: $(TOP_BUILD)/grt.odb top-always
	$(call top_key,$< $(TOP_BUILD)/grt.guide $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_top/route.tcl,$(PNR_VERSION))

$(TOP_BUILD)/repair.key: $(TOP_BUILD)/route.odb top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_top/repair.tcl flow/qrx_top/balance.tcl flow/lib/extract.tcl,$(PNR_VERSION))

$(TOP_BUILD)/final.key: $(TOP_BUILD)/repair.odb top-always
	$(call top_key,$< $(TOP_SETTINGS) $(TOP_PARTITION_VIEWS) flow/qrx_top/final.tcl flow/lib/extract.tcl,$(PNR_VERSION))

$(TOP_BUILD)/gds.key: $(TOP_BUILD)/final.odb build/qrx_pipe/qrx_pipe.gds top-always
	$(call top_key,$(TOP_BUILD)/final.def build/qrx_pipe/qrx_pipe.gds flow/lib/merge_gds.py,$(KLAYOUT_VERSION))

top-always:

# STAGES
# Synthesis keeps the modules named in SYNTH_BLACKBOXES as instances, so the
# top is built without the partitions' views. Every partition port is
# registered on both sides, and the placement times them by their views.
# A failed stage leaves no database, so the next make runs it again.
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.key
	rm -f $@
	SYNTH_BLACKBOXES=$(TOP_PARTITION) $(SYNTH) qrx_top $(TOP_BUILD) $(TOP_SDC) $(TOP_RTL) \
		> $(TOP_BUILD)/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_BUILD)/synth.log
	tclsh flow/lib/cell_mix.tcl $@ $(TOP_SLVT_LIMIT)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.key
	rm -f $@
	$(PNR) flow/qrx_top/floorplan.tcl > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -40 $(TOP_BUILD)/floorplan.log; exit 1; }
	@grep -h "^DIE\|^PARTITION\|^REGION [a-z]\|^PINS\|^SCAN\|^FIGURES" $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.key
	rm -f $@
	$(PNR) flow/qrx_top/place.tcl > $(TOP_BUILD)/place.log 2>&1 || { tail -40 $(TOP_BUILD)/place.log; exit 1; }
	@grep -h "^SCAN\|^FIGURES\|^REPEATERS\|^WARNING: the" $(TOP_BUILD)/place.log
	@grep -h "GRT-90" $(TOP_BUILD)/place.log | tail -1

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.key
	rm -f $@
	$(PNR) flow/qrx_top/clock.tcl > $(TOP_BUILD)/cts.log 2>&1 || { tail -40 $(TOP_BUILD)/cts.log; exit 1; }
	@grep -h "^CLOCK\|^FIGURES" $(TOP_BUILD)/cts.log

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/grt.key
	rm -f $@
	$(PNR) flow/qrx_top/global_route.tcl > $(TOP_BUILD)/grt.log 2>&1 || { tail -40 $(TOP_BUILD)/grt.log; exit 1; }
	@grep -h "^ROUTE\|^FIGURES\|GRT-9012" $(TOP_BUILD)/grt.log

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.key
	rm -f $@
	$(PNR) flow/qrx_top/route.tcl > $(TOP_BUILD)/route.log 2>&1 || { tail -40 $(TOP_BUILD)/route.log; exit 1; }
	@grep -h "^FIGURES" $(TOP_BUILD)/route.log

$(TOP_BUILD)/repair.odb: $(TOP_BUILD)/repair.key
	rm -f $@
	$(PNR) flow/qrx_top/repair.tcl > $(TOP_BUILD)/repair.log 2>&1 || { tail -40 $(TOP_BUILD)/repair.log; exit 1; }
	@grep -h "^FIGURES" $(TOP_BUILD)/repair.log

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.key
	rm -f $@
	$(PNR) flow/qrx_top/final.tcl > $(TOP_BUILD)/final.log 2>&1 || { tail -40 $(TOP_BUILD)/final.log; exit 1; }
	@grep -h "^FIGURES" $(TOP_BUILD)/final.log

# GDS
# The filled top with the cells' own layouts and the routed partition's GDS
# in each of the eight instances.
$(TOP_BUILD)/qrx_top.gds: $(TOP_BUILD)/gds.key
	rm -f $@
	$(PINNED) klayout -zz -r flow/lib/merge_gds.py -rd top=qrx_top -rd def=$(TOP_BUILD)/final.def -rd out=$@ \
		-rd tech="$(call PIPE_KIT,$$platform_dir/KLayout/asap7.lyt)" \
		-rd lefs="$(call PIPE_KIT,$$tech_lef $$cell_lefs $$macro_lefs) build/qrx_pipe/qrx_pipe.lef" \
		-rd gds="$(call PIPE_KIT,$$cell_gds) build/qrx_pipe/qrx_pipe.gds" -rd empty='fake.*' -rd blocks=qrx_pipe > $(TOP_BUILD)/gds.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(TOP_BUILD)/gds.log

# PICTURE
picture-top: $(TOP_BUILD)/place.odb
	PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
		$(PINNED) openroad -no_splash -exit -threads $(THREADS) flow/qrx_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# CHECKS
# Channel widths, partition orientation, pin sides, scan chains and the ECO
# room, which sign-off does not measure, on the placed and the final top,
# and the final cell mix.
targets-top: $(TOP_BUILD)/final.odb
	@status=0; for stage in place final; do \
		TARGETS_STAGE=$$stage $(PNR) flow/qrx_top/targets.tcl > $(TOP_BUILD)/targets_$$stage.log 2>&1 || status=1; \
		echo "--- $$stage"; grep -h "^TARGET\|^Error" $(TOP_BUILD)/targets_$$stage.log; \
	done; exit $$status
	tclsh flow/lib/cell_mix.tcl $(TOP_BUILD)/final.v $(TOP_SLVT_LIMIT)

# Cells that the stages add to the synthesized top, by kind, and the hold
# buffers by path with their delay at SS, in additions.rpt. It reads the
# stage databases as built and stops on a missing one, so it runs after
# final-top. Each stage's run adds its column to the table.
ADDITIONS_STAGES := place cts grt route repair final
additions-top:
	rm -f $(TOP_BUILD)/additions.rpt $(addprefix $(TOP_BUILD)/additions.,$(ADDITIONS_STAGES))
	@stages=""; for stage in $(ADDITIONS_STAGES); do \
		stages="$$stages $$stage"; \
		ADDITIONS_STAGE=$$stage ADDITIONS_STAGES="$$stages" $(PNR) flow/qrx_top/additions.tcl \
			> $(TOP_BUILD)/additions_$$stage.log 2>&1 \
			|| { tail -20 $(TOP_BUILD)/additions_$$stage.log; rm -f $(TOP_BUILD)/additions.rpt; exit 1; }; \
		grep -h "^ADDED" $(TOP_BUILD)/additions_$$stage.log; \
	done; \
	grep -h "^ADDITIONS" $(TOP_BUILD)/additions_$$stage.log

early-top: $(TOP_BUILD)/place.odb
	signoff run signoff/qrx_top.toml --early $(TOP_BUILD)/place.def

# Early IR drop at SS on the placed grid, fed at the bumps, with the
# partitions' power estimated (PARTITION_MW). It also writes the bump feed
# points for sign-off's power sources to $(TOP_BUILD)/bumps.toml.
ir-top: $(TOP_BUILD)/place.odb
	$(PNR) flow/qrx_top/ir.tcl > $(TOP_BUILD)/ir.log 2>&1; status=$$?; \
		grep -h "^IR \|^BUMPS\|^Error" $(TOP_BUILD)/ir.log; exit $$status
