# Register port mend, and release 1.5: the 1.1 GHz grade laid out again with it

PORT_PATCHES := $(sort $(wildcard port/*.patch))

GRADE11 := build/grade11
GRADE11_SRC := $(GRADE11)/src
GRADE11_RTL := $(addprefix $(GRADE11_SRC)/,$(sort $(wildcard rtl/*.sv)))

# The 1.1 GHz grade's build runs this Makefile again with its own folder, sources and
# settings, at release 1.2's constraints and limits. Its plan comes from release 1.0's
# netlist, so that the outline, the memories, the pins and the M7 straps stay release
# 1.2's, and it takes the layout settings of the 1.2 GHz grade.
GRADE11_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE11)/flow RTL='$(GRADE11_RTL)' \
	SDC=constraints/bolan_sched_func.sdc SHIFT_SDC=constraints/bolan_sched_shift.sdc \
	LIMITS=signoff/bolan_sched.limits.toml PLAN_NETLIST=$(SYNTH_DIR)/bolan_sched.v \
	GRADE_SETTINGS=grade/flow.mk SPARE_BUILD=$(GRADE11)/spares SPARE_BASE=7_eco \
	VIEWS=$(GRADE11)/views VERIF=$(GRADE11)/verif

.PHONY: grade11-source grade11-bench

# Copy of the sources with release 1.1's patches and the mend, and its vectors
grade11-source: $(GRADE11_SRC)/tests/cases/workload.vec

$(SIGNATURES)/grade11_source: FORCE
	$(call signature,$(ECO_COPIED) $(ECO_PATCHES) $(PORT_PATCHES) port/port.mk,)

$(GRADE11_SRC)/tests/cases/workload.vec: $(SIGNATURES)/grade11_source
	rm -rf $(GRADE11_SRC)
	mkdir -p $(GRADE11_SRC)
	tar -c $(ECO_COPIED) | tar -x -C $(GRADE11_SRC)
	for change in $(ECO_PATCHES) $(PORT_PATCHES); do \
		echo "grade11: applying $$change"; \
		patch -d $(GRADE11_SRC) -p1 --forward --quiet < $$change || exit 1; \
	done
	cd $(GRADE11_SRC) && $(PYTHON) tests/cases/generate.py

# Bench of the copy, every run
grade11-bench: grade11-source
	cd $(GRADE11_SRC) && tb/run_bench.sh

# The spared layout's picture for the README, drawn by the spare record
.PHONY: grade11-images
grade11-images: grade11-spare-record
	cp $(GRADE11)/flow/orfs/reports/asap7/bolan_sched/base/9_spares_layout.png doc/images/grade11_spares_layout.png

# Any target of the flow in the 1.1 GHz grade's build: make grade11-place, grade11-eco
grade11-%: $(GRADE11_SRC)/tests/cases/workload.vec $(SYNTH_DIR)/bolan_sched.v FORCE
	+$(GRADE11_MAKE) $*

# The model's rule for withdrawn accesses, on both grades' copies
.PHONY: port-model-check
port-model-check: grade11-source grade-source
	$(PYTHON) port/model_check.py --model $(GRADE11_SRC)/model
	$(PYTHON) port/model_check.py --model $(GRADE_SRC)/model
