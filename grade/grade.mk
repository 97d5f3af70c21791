# The 1.2 GHz grade: release 2.0, and release 2.3 with the register port mend

GRADE := build/grade
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch)) $(PORT_PATCHES)
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(sort $(wildcard rtl/*.sv)))
GRADE_SDC := constraints/bolan_sched_1g2_func.sdc
GRADE_SHIFT_SDC := constraints/bolan_sched_1g2_shift.sdc
GRADE_LIMITS := signoff/bolan_sched_1g2.limits.toml
GRADE_PERIOD := 0.833

# The grade's build runs this Makefile again with its own folder, sources, constraints and
# settings. Its plan comes from release 1.0's netlist, so that the outline, the memories,
# the pins and the M7 straps are release 1.2's.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE)/flow RTL='$(GRADE_RTL)' \
	SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC) LIMITS=$(GRADE_LIMITS) \
	PLAN_NETLIST=$(SYNTH_DIR)/bolan_sched.v GRADE_SETTINGS=grade/flow.mk \
	SPARE_BUILD=$(GRADE)/spares SPARE_BASE=7_eco SPARE_VT=L VIEWS=$(GRADE)/views \
	VERIF=$(GRADE)/verif

.PHONY: grade-source grade-bench grade-constraints grade-constraints-check

# Constraints at 0.833 ns, written from the 1.1 GHz ones
grade-constraints:
	$(PYTHON) grade/grade_sdc.py

grade-constraints-check:
	$(PYTHON) grade/grade_sdc.py --check

# Copy of the sources with release 1.1's patches, the grade's and the mend, and its vectors
grade-source: $(GRADE_SRC)/tests/cases/workload.vec

$(SIGNATURES)/grade_source: FORCE
	$(call signature,$(ECO_COPIED) $(ECO_PATCHES) $(GRADE_PATCHES) grade/grade.mk,)

$(GRADE_SRC)/tests/cases/workload.vec: $(SIGNATURES)/grade_source
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	tar -c $(ECO_COPIED) | tar -x -C $(GRADE_SRC)
	for change in $(ECO_PATCHES) $(GRADE_PATCHES); do \
		echo "grade: applying $$change"; \
		patch -d $(GRADE_SRC) -p1 --forward --quiet < $$change || exit 1; \
	done
	cd $(GRADE_SRC) && $(PYTHON) tests/cases/generate.py

# Bench of the grade's copy at its period, every run
grade-bench: grade-source
	cd $(GRADE_SRC) && BENCH_PERIOD=$(GRADE_PERIOD) tb/run_bench.sh

# Shortest scheduler reset swept over the cfg_clk phases, on the grade's copy and, where it
# must fail, on release 1.1's copy at the grade's period
.PHONY: grade-reset-state grade-reset-state-unchanged
grade-reset-state: grade-source
	RESET_STATE_RTL_DIR=$(GRADE_SRC)/rtl RESET_STATE_PERIOD=$(GRADE_PERIOD) \
		RESET_STATE_BUILD=$(GRADE)/verif/reset_state tools/reset_state.sh

grade-reset-state-unchanged: eco-source
	RESET_STATE_RTL_DIR=$(ECO_SRC)/rtl RESET_STATE_PERIOD=$(GRADE_PERIOD) \
		RESET_STATE_BUILD=$(GRADE)/verif/reset_state_unchanged tools/reset_state.sh

# The spared layout's picture for the README and the record, drawn by the spare record
.PHONY: grade-images
grade-images: grade-spare-record
	cp $(GRADE)/flow/orfs/reports/asap7/bolan_sched/base/9_spares_layout.png doc/images/grade_spares_layout.png

# Setup slack by path family of one stage's database, against a given constraint file
TRIAGE_STEM ?= 3_place
TRIAGE_SDC ?= $(SDC)
TRIAGE_THREADS ?= 4
.PHONY: triage
triage:
	TRIAGE_STEM=$(TRIAGE_STEM) TRIAGE_SDC=$(abspath $(TRIAGE_SDC)) $(ORFS) NUM_CORES=$(TRIAGE_THREADS) run \
		RUN_SCRIPT=$(CURDIR)/grade/triage.tcl RUN_LOG_NAME_STEM=$(TRIAGE_STEM)_triage
	cat $(REPORTS)/$(TRIAGE_STEM)_triage.rpt

# Any target of the flow in the grade's build: make grade-place, grade-route, grade-eco
grade-%: $(GRADE_SRC)/tests/cases/workload.vec $(SYNTH_DIR)/bolan_sched.v FORCE
	+$(GRADE_MAKE) $*
