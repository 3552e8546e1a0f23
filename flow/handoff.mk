# Hand-off to the chip: one folder a revision with both levels' layout,
# abstract, timing views, netlist, parasitics, constraints of each mode and
# pin order, and a manifest. Every view comes from a rule of its own, so a
# missing input stops the target.
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := qrx_top qrx_pipe

.PHONY: handoff handoff-always

handoff: $(HANDOFF)/base/manifest.txt $(HANDOFF)/eco/manifest.txt $(HANDOFF)/pin_changes.txt

handoff-always:

# handoff_key is as the stage keys: a rule reruns when the content of its
# inputs or the tool's version changes.
define handoff_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# TOP VIEWS
# $(call handoff_top_views,TOP_DIR,TOP_SDC_FILES,PIPE_DIR): abstract and one
# timing view a corner of the final top, each corner in a session of its own
define handoff_top_views
$(1)/views.key: $(1)/final.odb $(3)/qrx_pipe.lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/qrx_pipe_$(corner).lib) handoff-always
	$$(call handoff_key,$(1)/final.odb $(1)/final.spef $(TOP_SETTINGS) $(2) $(3)/qrx_pipe.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(3)/qrx_pipe_$(corner).lib) flow/qrx_top/views.tcl,$$(PNR_VERSION))

$(1)/qrx_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/qrx_top_$(corner).lib) &: $(1)/views.key
	rm -f $(1)/qrx_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(1)/qrx_top_$(corner).lib)
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_BUILD=$(1) VIEW_SDC=$(firstword $(2)) VIEW_PARTITION_DIR=$(3) VIEW_CORNER=$$$$corner \
			$$(PNR) flow/qrx_top/views.tcl > $(1)/views_$$$$corner.log 2>&1 \
			|| { tail -20 $(1)/views_$$$$corner.log; rm -f $(1)/qrx_top.lef $(1)/qrx_top_*.lib; exit 1; }; \
		grep -h "^VIEWS" $(1)/views_$$$$corner.log; \
	done
endef

$(eval $(call handoff_top_views,build/qrx_top,constraints/qrx_top.sdc,build/qrx_pipe))
$(eval $(call handoff_top_views,build/qrx_top_eco,constraints/qrx_top_eco.sdc constraints/qrx_top.sdc,build/qrx_pipe_eco))

# PARTITION PARASITICS
# The final partition extracted by the open extractor with the kit's rules,
# as the final top is
define handoff_pipe_spef
$(1)/final.spef.key: $(1)/final.odb handoff-always
	$$(call handoff_key,$(1)/final.def flow/lib/extract.tcl flow/lib/asap7.tcl,$$(PNR_VERSION))

$(1)/final.spef: $(1)/final.spef.key
	rm -f $$@
	EXTRACT_PLATFORM=asap7 EXTRACT_DEF=$(1)/final.def EXTRACT_SPEF=$$@ EXTRACT_LEFS= \
		$$(PINNED) openroad -no_splash -exit -threads $$(THREADS) flow/lib/extract.tcl > $(1)/final.spef.log 2>&1 \
		|| { tail -20 $(1)/final.spef.log; rm -f $$@; exit 1; }
	@grep -h "RCX-0045" $(1)/final.spef.log
endef

$(eval $(call handoff_pipe_spef,build/qrx_pipe))
$(eval $(call handoff_pipe_spef,build/qrx_pipe_eco))

# REVISIONS
# $(call handoff_revision,NAME,TOP_DIR,PIPE_DIR,TOP_SDC_FILES,PIPE_SDC_FILES)
# The constraints of each mode are written as plain SDC, with scan_en held
# by case analysis as the mode's constraints hold it.
define handoff_revision
$(1)_FOLDER := $(HANDOFF)/$(1)
$(1)_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(level).v $(level).spef \
	$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc) $(level)_pins.csv)

$(HANDOFF)/$(1)/qrx_top.gds: $(2)/qrx_top.gds
$(HANDOFF)/$(1)/qrx_pipe.gds: $(3)/qrx_pipe.gds
$(HANDOFF)/$(1)/qrx_top.lef: $(2)/qrx_top.lef
$(HANDOFF)/$(1)/qrx_pipe.lef: $(3)/qrx_pipe.lef
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/qrx_top_$(corner).lib: $(2)/qrx_top_$(corner).lib
$(HANDOFF)/$(1)/qrx_pipe_$(corner).lib: $(3)/qrx_pipe_$(corner).lib)
$(HANDOFF)/$(1)/qrx_top.spef: $(2)/final.spef
$(HANDOFF)/$(1)/qrx_pipe.spef: $(3)/final.spef

$(addprefix $(HANDOFF)/$(1)/,qrx_top.gds qrx_pipe.gds qrx_top.lef qrx_pipe.lef qrx_top.spef qrx_pipe.spef \
	$(foreach corner,$(HANDOFF_CORNERS),qrx_top_$(corner).lib qrx_pipe_$(corner).lib)):
	@mkdir -p $$(@D)
	cp $$< $$@.next && mv -f $$@.next $$@

# Netlists and DEFs are written with the final databases.
$(HANDOFF)/$(1)/qrx_top.v: $(2)/final.odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@.next && mv -f $$@.next $$@

$(HANDOFF)/$(1)/qrx_pipe.v: $(3)/final.odb
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@.next && mv -f $$@.next $$@

$(HANDOFF)/$(1)/qrx_top_pins.csv: $(2)/final.odb flow/lib/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/lib/pin_order.py $(2)/final.def $$@

$(HANDOFF)/$(1)/qrx_pipe_pins.csv: $(3)/final.odb flow/lib/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/lib/pin_order.py $(3)/final.def $$@

# Constraints of each mode
$(HANDOFF)/keys/$(1)_top_sdc.key: $(2)/final.odb $(3)/qrx_pipe.lef $(3)/qrx_pipe_SS.lib $(3)/qrx_pipe_FF.lib handoff-always
	$$(call handoff_key,$(2)/final.odb $(2)/final.spef $(TOP_SETTINGS) $(4) $(3)/qrx_pipe.lef $(3)/qrx_pipe_SS.lib \
		$(3)/qrx_pipe_FF.lib flow/lib/mode_sdc.tcl,$$(PNR_VERSION))

$(HANDOFF)/keys/$(1)_pipe_sdc.key: $(3)/final.odb $(3)/final.spef handoff-always
	$$(call handoff_key,$(3)/final.odb $(3)/final.spef $(PIPE_SETTINGS) $(5) flow/lib/mode_sdc.tcl,$$(PNR_VERSION))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/qrx_top_$(mode).sdc) &: $(HANDOFF)/keys/$(1)_top_sdc.key
	$$(call handoff_sdc,qrx_top,$(2),$(firstword $(4)),$(2)/final.spef,$(HANDOFF)/$(1),$(3))

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/qrx_pipe_$(mode).sdc) &: $(HANDOFF)/keys/$(1)_pipe_sdc.key
	$$(call handoff_sdc,qrx_pipe,$(3),$(firstword $(5)),$(3)/final.spef,$(HANDOFF)/$(1))

# MANIFEST
# Name, size in bytes and SHA-256 of every file of the folder
$(HANDOFF)/$(1)/manifest.txt: $$(addprefix $(HANDOFF)/$(1)/,$$($(1)_FILES))
	cd $(HANDOFF)/$(1) && for file in $$($(1)_FILES); do \
		echo "$$$$file $$$$(stat -c %s $$$$file) $$$$(sha256sum $$$$file | cut -d' ' -f1)" || exit 1; \
	done > manifest.next && mv -f manifest.next manifest.txt
	@echo "MANIFEST $(1): $$(words $$($(1)_FILES)) files, $$$$(du -sh $(HANDOFF)/$(1) | cut -f1)"
endef

# $(call handoff_sdc,LEVEL,BUILD,CONSTRAINTS,SPEF,FOLDER[,PIPE_DIR]): each
# mode in a session of its own, and a written file that does not hold
# scan_en at the mode's value stops the rule
define handoff_sdc
	@mkdir -p $(HANDOFF)/logs
	rm -f $(foreach mode,$(HANDOFF_MODES),$(5)/$(1)_$(mode).sdc)
	for mode in $(HANDOFF_MODES); do \
		out=$(5)/$(1)_$$mode.sdc; log=$(HANDOFF)/logs/$(notdir $(5))_$(1)_$$mode.log; \
		SIGNOFF_MODE=$$mode SDC_LEVEL=$(1) SDC_BUILD=$(2) SDC_CONSTRAINTS=$(3) SDC_SPEF=$(4) SDC_OUT=$$out \
			SDC_PARTITION_DIR=$(6) $(PNR) flow/lib/mode_sdc.tcl > $$log 2>&1 \
			|| { tail -20 $$log; rm -f $(5)/$(1)_*.sdc; exit 1; }; \
		value=$$([ $$mode = shift ] && echo 1 || echo 0); \
		grep -qx "set_case_analysis $$value \[get_ports {scan_en}\]" $$out \
			|| { echo "$$out does not hold scan_en at $$value"; rm -f $(5)/$(1)_*.sdc; exit 1; }; \
		grep -h "^SDC" $$log; \
	done
endef

$(eval $(call handoff_revision,base,build/qrx_top,build/qrx_pipe,constraints/qrx_top.sdc,constraints/qrx_pipe.sdc))
$(eval $(call handoff_revision,eco,build/qrx_top_eco,build/qrx_pipe_eco,constraints/qrx_top_eco.sdc constraints/qrx_top.sdc,\
	constraints/qrx_pipe_eco.sdc constraints/qrx_pipe.sdc))

# PIN CHANGES
# The ECO revision's pins against the base's, level by level
$(HANDOFF)/pin_changes.txt: $(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(revision)/$(level)_pins.csv)) \
		flow/lib/pin_changes.py
	python3 flow/lib/pin_changes.py $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/base/$(level)_pins.csv $(HANDOFF)/eco/$(level)_pins.csv) > $@.next
	mv -f $@.next $@
	@cat $@
