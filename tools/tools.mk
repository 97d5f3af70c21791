# Tool set-up

GATESYN ?= $(shell command -v gatesyn)
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= $(shell command -v poppy)
EQCHECK ?= $(shell command -v eqcheck)

ifeq ($(strip $(GATESYN)),)
$(error gatesyn is not on PATH)
endif
ifeq ($(strip $(LAYPNR)),)
$(error laypnr is not on PATH)
endif

# Layout tool for the stock flow
export OPENROAD_EXE := $(LAYPNR)

# Synthesis command; the design's settings come from the environment of the call
SYNTH_CMD = SYNTH_VT='L R SL' SYNTH_EFFORT=high \
	$(GATESYN) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

# Clock tree builder's own options, in place of the stock flow's
# Skew is bounded, or the builder spends it on timing. The registers at ports must stay
# within 30 ps of the mean arrival, and clock pins under 60 ps of slew at the typical corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 55

# Repair options of the timing ECO: pad no ends that already meet the hold margin, so
# that the ECO touches only what fails
export ECO_REPAIR_ARGS = -hold_missed_only
