# BOLAN-SCHED build

SHELL := /bin/bash

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

BUILD := build/flow
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
SYNTH_DIR := $(BUILD)/synth
PLAN_DIR := $(BUILD)/plan
SIGNATURES := $(BUILD)/signatures
RESULTS := $(BUILD)/orfs/results/asap7/bolan_sched/base
REPORTS := $(BUILD)/orfs/reports/asap7/bolan_sched/base

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/bolan_sched_func.sdc

# Cells barred everywhere, and in synthesis also the scan flops and clock gates
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: all platform synth plan floorplan place report picture check clean FORCE
all: place

# A signature holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content, never on a new date.
signature = @mkdir -p $(SIGNATURES) && { sha256sum $(1) && echo '$(2)'; } > $@.new && \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi

# Platform
platform: $(PLATFORM_DIR)/config.mk

$(SIGNATURES)/platform: FORCE
	$(call signature,flow/make_platform.py,$(FLOW_HOME))

$(PLATFORM_DIR)/config.mk: $(SIGNATURES)/platform
	$(PYTHON) flow/make_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# Synthesis
synth: $(SYNTH_DIR)/bolan_sched.v

$(SIGNATURES)/synth: FORCE | $(PLATFORM_DIR)/config.mk
	$(call signature,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(PLATFORM_DIR)/config.mk,$(SYNTH_DONT_USE))

$(SYNTH_DIR)/bolan_sched.v: $(SIGNATURES)/synth
	@mkdir -p $(SYNTH_DIR)
	DESIGN_NAME=bolan_sched SYNTH_DIR=$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	SDC_FILE=$(SDC) SYNTH_RTL='$(RTL)' NUM_CORES=8 \
	DONT_USE_CELLS='$(SYNTH_DONT_USE)' $(SYNTH_CMD) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	test $${PIPESTATUS[0]} -eq 0

# Floorplan plan from the netlist and the port table
plan: $(PLAN_DIR)/floorplan_plan.tcl

$(SIGNATURES)/plan: FORCE | $(SYNTH_DIR)/bolan_sched.v
	$(call signature,$(SYNTH_DIR)/bolan_sched.v flow/floorplan.py doc/interface.rst,)

$(PLAN_DIR)/floorplan_plan.tcl: $(SIGNATURES)/plan
	@mkdir -p $(PLAN_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/bolan_sched.v --interface doc/interface.rst \
		--lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
		--out $(PLAN_DIR)/floorplan_plan.tcl --report $(PLAN_DIR)/floorplan.rpt

# Flow stages, each from the database of the one before
$(SIGNATURES)/1_synth: FORCE | $(SYNTH_DIR)/bolan_sched.v
	$(call signature,$(SYNTH_DIR)/bolan_sched.v $(SDC) flow/config.mk,)

$(RESULTS)/1_synth.odb: $(SIGNATURES)/1_synth
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/bolan_sched.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

define flow_stage
$(SIGNATURES)/$(1): FORCE | $(RESULTS)/$(2).odb $(4)
	$$(call signature,$(RESULTS)/$(2).odb $(RESULTS)/$(3).sdc flow/config.mk $(4),)

$(RESULTS)/$(1).odb: $(SIGNATURES)/$(1)
	$$(ORFS) $(5)
endef

FLOORPLAN_HOOKS := $(PLAN_DIR)/floorplan_plan.tcl $(SDC) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl
$(eval $(call flow_stage,2_1_floorplan,1_synth,1_synth,$(FLOORPLAN_HOOKS),do-2_1_floorplan))
$(eval $(call flow_stage,2_2_floorplan_macro,2_1_floorplan,2_1_floorplan,flow/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call flow_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,2_1_floorplan,flow/taps.tcl,do-2_3_floorplan_tapcell))
$(eval $(call flow_stage,2_floorplan,2_3_floorplan_tapcell,2_1_floorplan,flow/pdn.tcl flow/supply_pins.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,3_2_place_iop,2_floorplan,2_floorplan,,do-3_1_place_gp_skip_io do-3_2_place_iop))
$(eval $(call flow_stage,3_3_place_gp,3_2_place_iop,2_floorplan,flow/scan_stitch.tcl,do-3_3_place_gp))
$(eval $(call flow_stage,3_4_place_resized,3_3_place_gp,2_floorplan,,do-3_4_place_resized))
$(eval $(call flow_stage,3_place,3_4_place_resized,2_floorplan,flow/place_repair.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb

# Placed timing at SS, the DEF, pictures and the floorplan check
report: $(RESULTS)/3_place.def
picture: $(REPORTS)/3_place_layout.png

$(SIGNATURES)/report: FORCE | $(RESULTS)/3_place.odb
	$(call signature,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk flow/place_report.tcl,)

$(RESULTS)/3_place.def: $(SIGNATURES)/report
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report

$(SIGNATURES)/picture: FORCE | $(RESULTS)/3_place.def
	$(call signature,$(RESULTS)/3_place.def flow/picture.tcl,)

$(REPORTS)/3_place_layout.png: $(SIGNATURES)/picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) DEF_FILE=$(CURDIR)/$(RESULTS)/3_place.def \
	IMAGE_DIR=$(CURDIR)/$(REPORTS) openroad -no_splash -exit flow/picture.tcl

check: $(RESULTS)/3_place.def
	$(PYTHON) flow/check_floorplan.py --def $(RESULTS)/3_place.def --plan $(PLAN_DIR)/floorplan_plan.tcl \
		--config flow/config.mk --platform $(PLATFORM_DIR)

clean:
	rm -rf $(BUILD)

# Continuous integration: sign-off of the function, the flow, early sign-off and checks
.PHONY: ci
ci:
	bash scripts/ci.sh

# Verification of the last netlist of the flow: equivalence, start-up from X and scan shift
VERIF := build/verif
VERIF_ODB ?= $(RESULTS)/3_place.odb
NETLIST ?= $(VERIF)/netlist/bolan_sched.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.rpt
EQUIV_SYNTH ?= $(RESULTS)/1_2_yosys.v
EQUIV_RTL ?= $(RTL)
VERIF_THREADS ?= 4
EQUIV_WALL ?= 3600
STARTUP_RTL_DIR ?=

.PHONY: equiv startup scan

# Written anew on every call, so that verification never starts the flow again
$(VERIF)/netlist/bolan_sched.v: FORCE
	tools/write_netlist.sh $(VERIF_ODB) $@

equiv: $(NETLIST)
	tools/equiv.sh --netlist $(NETLIST) --synth $(EQUIV_SYNTH) --rtl '$(EQUIV_RTL)' --build $(VERIF)/equiv \
		--threads $(VERIF_THREADS) --wall $(EQUIV_WALL)

startup:
	STARTUP_BUILD=$(VERIF)/startup STARTUP_THREADS=$(VERIF_THREADS) STARTUP_RTL_DIR='$(STARTUP_RTL_DIR)' \
		tools/startup.sh

scan: $(NETLIST)
	tools/scan.sh --netlist $(NETLIST) --report $(SCAN_REPORT) --build $(VERIF)/scan --threads $(VERIF_THREADS)
