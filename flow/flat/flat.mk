.PHONY: spef-pipe flat-always

spef-pipe: build/qrx_pipe/qrx_pipe.spef

# SPEF HAND-OFF
# The keys read the databases directly, so a change in the RTL never starts
# a layout run from here.
define flat_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

build/qrx_pipe/spef.key: flat-always
	$(call flat_key,build/qrx_pipe/final.odb flow/qrx_pipe/setup.tcl flow/lib/flow.tcl flow/lib/asap7.tcl flow/qrx_pipe/spef.tcl,$(PNR_VERSION))

build/qrx_pipe/qrx_pipe.spef: build/qrx_pipe/spef.key
	rm -f $@
	$(PNR) flow/qrx_pipe/spef.tcl > build/qrx_pipe/spef.log 2>&1 || { tail -20 build/qrx_pipe/spef.log; exit 1; }
	@grep -h "^SPEF" build/qrx_pipe/spef.log

flat-always:
