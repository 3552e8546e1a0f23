# Tool commands of the build. The flow fragments call these variables and
# name no tool themselves.
CPUS ?= 7-14
THREADS ?= 8
PINNED = taskset -c $(CPUS)

SYNTH_VERSION := $(shell gatesyn --version 2>&1)
PNR_VERSION := $(shell laypnr --version 2>&1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)

# $(SYNTH) TOP FOLDER SDC RTL...
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = THREADS=$(THREADS) $(PINNED) gatesyn $(SYNTH_SCRIPT)

# $(PNR) SCRIPT, with the router's own forms of some flow procedures
PNR_HOOKS := tools/pnr_hooks.tcl
PNR = PNR_HOOKS=$(PNR_HOOKS) $(PINNED) laypnr -threads $(THREADS) -no_splash -exit

# $(PNR_ECO) SCRIPT: as PNR, with the router's forms of the ECO procedures too
PNR_ECO_HOOKS := tools/eco_hooks.tcl
PNR_ECO = PNR_ECO_HOOKS=$(PNR_ECO_HOOKS) $(PNR)

# $(PNR_ECO_TOP) SCRIPT: as PNR_ECO, with the router's options for the top ECO's repairs
PNR_ECO_TOP_HOOKS := tools/eco_top_hooks.tcl
PNR_ECO_TOP = PNR_ECO_TOP_HOOKS=$(PNR_ECO_TOP_HOOKS) $(PNR_ECO)

# $(call pnr_strict,SCRIPT): as PNR, and the run also fails on a command that
# matches nothing or leaves a value to a default
STRICT_HOOK := tools/strict.tcl
pnr_strict = PNR_HOOKS=$(PNR_HOOKS) STRICT_SCRIPT=$(1) $(PINNED) laypnr -threads $(THREADS) -no_splash --no-guess -exit $(STRICT_HOOK)

# $(EQUIVALENCE) TOP FOLDER NETLIST HINTS RTL...
EQUIVALENCE_SCRIPT := tools/equivalence.sh
EQUIVALENCE = THREADS=$(THREADS) $(PINNED) $(EQUIVALENCE_SCRIPT)

# $(call SIM,TOP,SEED,LIBRARIES,FILES): four-state simulation without the
# specify blocks, so that a netlist runs from X on the kit's cell models. A
# module of LIBRARIES serves only where FILES define none. The run exits
# non-zero on $error, $fatal or a failed assertion.
SIM = $(PINNED) poppy sim --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/1ps \
	--top $(1) --seed $(2) $(addprefix -v ,$(3)) $(4)

# $(CYCLE_EXACT) TOP FOLDER BASE ECO [BOXED NETLIST...], with the clocks in CYCLE_EXACT_CLOCKS
CYCLE_EXACT_SCRIPT := tools/cycle_exact.sh
CYCLE_EXACT = THREADS=$(THREADS) $(PINNED) $(CYCLE_EXACT_SCRIPT)
