FLAT_FILE := $(lastword $(MAKEFILE_LIST))
FLAT_BUILD ?= build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_LEVELS ?= pipe top flat

# The top's latest database that has a clock tree or wires. The global-route
# stage is left out, because its repair diverged.
FLAT_TOP_DIR ?= build/qrx_top
FLAT_PIPE_DIR ?= build/qrx_pipe
FLAT_TOP_SDC ?= constraints/qrx_top.sdc
FLAT_REVISION ?= base
FLAT_TOP_STAGE ?= $(lastword cts $(foreach stage,route final,$(if $(wildcard $(FLAT_TOP_DIR)/$(stage).odb),$(stage))))
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).spef
FLAT_PIPE_SPEF ?= $(FLAT_PIPE_DIR)/qrx_pipe.spef

.PHONY: spef-pipe spef-top flat flat-pipe flat-eco flat-always

spef-pipe: $(FLAT_PIPE_SPEF)
spef-top: $(FLAT_TOP_SPEF)

# SPEF HAND-OFF
# The keys read the databases directly, so a change in the RTL never starts
# a layout run from here.
define flat_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# $(call flat_pipe_spef,DIR,VIEW_BUILD): the partition's SPEF of one revision
define flat_pipe_spef
$(1)/spef.key: flat-always
	$$(call flat_key,$(1)/final.odb flow/qrx_pipe/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl flow/qrx_pipe/spef.tcl,$$(PNR_VERSION))

$(1)/qrx_pipe.spef: $(1)/spef.key
	rm -f $$@
	$(2) $$(PNR) flow/qrx_pipe/spef.tcl > $(1)/spef.log 2>&1 || { tail -20 $(1)/spef.log; exit 1; }
	@grep -h "^SPEF" $(1)/spef.log
endef

$(eval $(call flat_pipe_spef,build/qrx_pipe,))
$(eval $(call flat_pipe_spef,build/qrx_pipe_eco,VIEW_BUILD=build/qrx_pipe_eco))

$(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).key: flat-always
	$(call flat_key,$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb $(FLAT_PIPE_DIR)/qrx_pipe.lef $(FLAT_PIPE_DIR)/qrx_pipe_SS.lib \
		flow/qrx_top/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl $(FLAT_TOP_SDC) flow/flat/parasitics.tcl flow/flat/revision.tcl,$(PNR_VERSION))

$(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).spef: $(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).key
	rm -f $@
	FLAT_REVISION=$(FLAT_REVISION) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_SPEF=$@ $(PNR) flow/flat/parasitics.tcl > $(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).log 2>&1 \
		|| { tail -20 $(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).log; exit 1; }
	@grep -h "^SPEF" $(FLAT_BUILD)/top_$(FLAT_TOP_STAGE).log

flat-always:

# SESSIONS
# One session a level, mode and corner. A session that stops leaves no
# figures, and the judge then fails it with the session's error, so the
# SPEFs are made first by a make of their own that may fail.
FLAT_SPEFS = $(if $(filter pipe flat,$(FLAT_LEVELS)),spef-pipe) $(if $(filter top flat,$(FLAT_LEVELS)),spef-top)

flat:
	@mkdir -p $(FLAT_BUILD)
	@$(MAKE) --no-print-directory -f tools/tools.mk -f $(FLAT_FILE) $(FLAT_SPEFS) || echo "SPEF hand-off failed"
	@for level in $(FLAT_LEVELS); do for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		session=$(FLAT_BUILD)/$${level}_$${mode}_$$corner; rm -f $$session.figures; \
		FLAT_REVISION=$(FLAT_REVISION) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BUILD=$(FLAT_BUILD) FLAT_LEVEL=$$level SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner \
			FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PIPE_SPEF=$(FLAT_PIPE_SPEF) \
			$(PNR) flow/flat/flat.tcl > $$session.log 2>&1; \
		grep -h "^FLAT" $$session.log || echo "$$level $$mode $$corner stopped, see $$session.log"; \
	done; done; done
	@verdict=$(FLAT_BUILD)/verdict_$(subst $() ,_,$(strip $(FLAT_LEVELS))).log; \
		tclsh flow/flat/judge.tcl $(FLAT_BUILD) $(FLAT_LEVELS) > $$verdict; status=$$?; cat $$verdict; exit $$status

# The partition alone, from its netlist and SPEF as the flat run reads them
flat-pipe:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f $(FLAT_FILE) flat FLAT_LEVELS=pipe

# The ECO revision: the same sessions on its databases and constraints
flat-eco:
	@$(MAKE) --no-print-directory -f tools/tools.mk -f $(FLAT_FILE) flat FLAT_REVISION=eco FLAT_BUILD=build/flat_eco \
		FLAT_TOP_DIR=build/qrx_top_eco FLAT_PIPE_DIR=build/qrx_pipe_eco \
		FLAT_TOP_SDC="constraints/qrx_top_eco.sdc constraints/qrx_top.sdc"
