# BOLAN-SCHED build

SHELL := /bin/bash

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# Build folder, sources, constraints and limits; the 1.2 GHz grade gives its own (grade/grade.mk)
BUILD ?= build/flow
PLATFORM_DIR := $(BUILD)/platform/asap7_m7
SYNTH_DIR := $(BUILD)/synth
PLAN_DIR := $(BUILD)/plan
SIGNATURES := $(BUILD)/signatures
RESULTS := $(BUILD)/orfs/results/asap7/bolan_sched/base
REPORTS := $(BUILD)/orfs/reports/asap7/bolan_sched/base
LOGS := $(BUILD)/orfs/logs/asap7/bolan_sched/base

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/bolan_sched_func.sdc
SHIFT_SDC ?= constraints/bolan_sched_shift.sdc
LIMITS ?= signoff/bolan_sched.limits.toml
PLAN_NETLIST ?= $(SYNTH_DIR)/bolan_sched.v
GRADE_SETTINGS ?=
SETTINGS := flow/config.mk $(GRADE_SETTINGS)

# Pass the build's folder, sources, constraints and settings to the flow's configuration
export FLOW_BUILD_DIR := $(CURDIR)/$(BUILD)
export FLOW_RTL := $(abspath $(RTL))
export FLOW_FUNC_SDC := $(abspath $(SDC))
export FLOW_SHIFT_SDC := $(abspath $(SHIFT_SDC))
export FLOW_GRADE_SETTINGS := $(abspath $(GRADE_SETTINGS))

# Cells barred everywhere, and in synthesis also the scan flops and clock gates
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

# Fill after routing, in every threshold flavour so that each implant finds its own, and
# no decap: its M1 shapes can break spacing to the wires. The platform appends decaps to
# any list in the flow settings, so the list goes on the command line.
FLOW_FILL := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(FLOW_FILL)'

.PHONY: all platform synth plan floorplan place report picture check cts route final gds stages eco eco-database clean FORCE
all: final

# A signature holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content, never on a new date.
# Two make calls that run side by side each write their own copy first.
signature = @mkdir -p $(SIGNATURES) && { sha256sum $(1) && echo '$(2)'; } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; echo "changed: $(notdir $@)"; fi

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

$(SIGNATURES)/plan: FORCE | $(PLAN_NETLIST)
	$(call signature,$(PLAN_NETLIST) flow/floorplan.py doc/interface.rst $(LIMITS),)

$(PLAN_DIR)/floorplan_plan.tcl: $(SIGNATURES)/plan
	@mkdir -p $(PLAN_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(PLAN_NETLIST) --interface doc/interface.rst \
		--limits $(LIMITS) \
		--lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
		--out $(PLAN_DIR)/floorplan_plan.tcl --report $(PLAN_DIR)/floorplan.rpt

# Flow stages, each from the database of the one before
$(SIGNATURES)/1_synth: FORCE | $(SYNTH_DIR)/bolan_sched.v
	$(call signature,$(SYNTH_DIR)/bolan_sched.v $(SDC) $(SETTINGS),)

$(RESULTS)/1_synth.odb: $(SIGNATURES)/1_synth
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/bolan_sched.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

define flow_stage
$(SIGNATURES)/$(1): FORCE | $(RESULTS)/$(2).odb $(4)
	$$(call signature,$(RESULTS)/$(2).odb $(RESULTS)/$(3).sdc $(SETTINGS) $(4),)

$(RESULTS)/$(1).odb: $(SIGNATURES)/$(1)
	$$(ORFS) $(5)
	$(6)
endef

FLOORPLAN_HOOKS := $(PLAN_DIR)/floorplan_plan.tcl $(SDC) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl
$(eval $(call flow_stage,2_1_floorplan,1_synth,1_synth,$(FLOORPLAN_HOOKS),do-2_1_floorplan))
$(eval $(call flow_stage,2_2_floorplan_macro,2_1_floorplan,2_1_floorplan,flow/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call flow_stage,2_3_floorplan_tapcell,2_2_floorplan_macro,2_1_floorplan,flow/taps.tcl,do-2_3_floorplan_tapcell))
$(eval $(call flow_stage,2_floorplan,2_3_floorplan_tapcell,2_1_floorplan,flow/pdn.tcl flow/supply_pins.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call flow_stage,3_2_place_iop,2_floorplan,2_floorplan,,do-3_1_place_gp_skip_io do-3_2_place_iop))
$(eval $(call flow_stage,3_3_place_gp,3_2_place_iop,2_floorplan,flow/place_weights.tcl flow/scan_stitch.tcl,do-3_3_place_gp))
$(eval $(call flow_stage,3_4_place_resized,3_3_place_gp,2_floorplan,,do-3_4_place_resized))
$(eval $(call flow_stage,3_place,3_4_place_resized,2_floorplan,flow/place_repair.tcl,do-3_5_place_dp do-3_place do-3_place.sdc))

# Clock tree, routing and finishing; their settings live in flow/route.mk
ROUTE_HOOKS := flow/route.mk flow/stage_report.tcl flow/modes.tcl $(SDC) $(SHIFT_SDC)
CTS_HOOKS := $(ROUTE_HOOKS) tools/tools.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/grt_prepare.tcl
$(eval $(call flow_stage,4_cts,3_place,3_place,$(CTS_HOOKS),do-4_1_cts do-4_cts))
# Overflow beyond a few single-track edges stops the flow; the database is set aside for a look
GRT_CHECK := $(PYTHON) flow/stage_table.py --overflow $(LOGS)/5_1_grt.log --congestion $(REPORTS)/congestion.rpt || \
	{ mv $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt-overflow.odb; exit 1; }
$(eval $(call flow_stage,5_1_grt,4_cts,4_cts,$(ROUTE_HOOKS) flow/grt_prepare.tcl flow/grt_report.tcl flow/stage_table.py,do-5_1_grt,$(GRT_CHECK)))
# So does any violation that detailed routing leaves
DRT_CHECK := violations=$$$$(grep -c '^violation type:' $(REPORTS)/5_route_drc.rpt); \
	[ $$$$? -le 1 ] && echo "route: detailed routing left $$$$violations violations" && [ "$$$$violations" = 0 ] || \
	{ mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route-violations.odb; exit 1; }
$(eval $(call flow_stage,5_2_route,5_1_grt,5_1_grt,$(ROUTE_HOOKS) flow/route_report.tcl,do-5_2_route,$(DRT_CHECK)))
$(eval $(call flow_stage,5_route,5_2_route,5_1_grt,$(ROUTE_HOOKS) flow/fill_connect.tcl,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,6_final,5_route,5_route,$(ROUTE_HOOKS) flow/final_report.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report))

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: eco $(REPORTS)/7_eco_layout.png stages

# Placed DEF, timing at SS, pictures and the floorplan check
report: $(REPORTS)/3_place_summary.rpt
picture: $(REPORTS)/3_place_layout.png

$(SIGNATURES)/place_def: FORCE | $(RESULTS)/3_place.odb
	$(call signature,$(RESULTS)/3_place.odb flow/place_def.tcl,)

$(RESULTS)/3_place.def: $(SIGNATURES)/place_def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_def.tcl RUN_LOG_NAME_STEM=3_place_def

$(SIGNATURES)/report: FORCE | $(RESULTS)/3_place.odb
	$(call signature,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SETTINGS) flow/place_report.tcl,)

REPORT_THREADS ?= 8
$(REPORTS)/3_place_summary.rpt: $(SIGNATURES)/report
	$(ORFS) NUM_CORES=$(REPORT_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report

$(SIGNATURES)/picture: FORCE | $(RESULTS)/3_place.def
	$(call signature,$(RESULTS)/3_place.def flow/picture.tcl,)

$(REPORTS)/3_place_layout.png: $(SIGNATURES)/picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) DEF_FILE=$(CURDIR)/$(RESULTS)/3_place.def \
	IMAGE_DIR=$(CURDIR)/$(REPORTS) IMAGE_STAGE=3_place openroad -no_splash -exit flow/picture.tcl

# GDS from a DEF of the results: the cells' layouts merged in, pin metal on the drawing
# layers, and nothing above M7. The KLayout technology finds the LEFs from the results.
OBJECTS := $(BUILD)/orfs/objects/asap7/bolan_sched/base
stream = $(ORFS) do-klayout_tech do-klayout && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bolan_sched -rd in_def=$(RESULTS)/$(1).def \
		-rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(OBJECTS)/klayout.lyt -rd out_file=$(RESULTS)/$(1)_merged.gds \
		-r $(FLOW_HOME)/util/def2stream.py && \
	$(PYTHON) flow/gds_pins.py --gds $(RESULTS)/$(1)_merged.gds --def $(RESULTS)/$(1).def \
		--lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(RESULTS)/$(1)_checked.gds && \
	$(PYTHON) flow/check_layers.py $(RESULTS)/$(1)_checked.gds && \
	mv $(RESULTS)/$(1)_checked.gds $(RESULTS)/$(1).gds

gds: $(RESULTS)/6_final.gds

$(SIGNATURES)/gds: FORCE | $(RESULTS)/6_final.odb
	$(call signature,$(RESULTS)/6_final.def flow/gds_pins.py flow/check_layers.py $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(RESULTS)/6_final.gds: $(SIGNATURES)/gds
	$(call stream,6_final)

# Timing ECO on the routed database, on its extracted parasitics. Its files are the ones
# that sign-off reads; where nothing is left to fix they are copies of the final ones.
# The database comes first, so that checks of the layout can start while its GDS is written.
eco: $(RESULTS)/7_eco.gds
eco-database: $(RESULTS)/7_eco.spef

ECO_INPUTS := $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(ROUTE_HOOKS) $(SETTINGS) flow/eco.tcl tools/tools.mk
$(SIGNATURES)/7_eco: FORCE | $(RESULTS)/6_final.odb
	$(call signature,$(ECO_INPUTS),)

$(RESULTS)/7_eco.spef: $(SIGNATURES)/7_eco
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco
	if [ ! -f $(RESULTS)/7_eco.spef ]; then \
	for kind in odb def v spef; do cp $(RESULTS)/6_final.$$kind $(RESULTS)/7_eco.$$kind; done; fi

$(SIGNATURES)/7_eco_gds: FORCE | $(RESULTS)/7_eco.spef
	$(call signature,$(RESULTS)/7_eco.def flow/gds_pins.py flow/check_layers.py $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(RESULTS)/7_eco.gds: $(SIGNATURES)/7_eco_gds
	$(call stream,7_eco)

# Picture of the layout that sign-off reads, from its DEF
$(SIGNATURES)/route_picture: FORCE | $(RESULTS)/7_eco.gds
	$(call signature,$(RESULTS)/7_eco.def flow/picture.tcl,)

$(REPORTS)/7_eco_layout.png: $(SIGNATURES)/route_picture
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(CURDIR)/$(PLATFORM_DIR) DEF_FILE=$(CURDIR)/$(RESULTS)/7_eco.def \
	IMAGE_DIR=$(CURDIR)/$(REPORTS) IMAGE_STAGE=7_eco openroad -no_splash -exit flow/picture.tcl

# Floorplan of the same layout: memories, cells by unit and pins, without wires
$(SIGNATURES)/floorplan_picture: FORCE | $(RESULTS)/7_eco.gds
	$(call signature,$(RESULTS)/7_eco.def flow/floorplan_picture.py,)

$(REPORTS)/7_eco_floorplan.png: $(SIGNATURES)/floorplan_picture
	$(PYTHON) flow/floorplan_picture.py --def $(RESULTS)/7_eco.def --out $@ \
		--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef

# Small pictures of the placed and the routed block for the README: the placed one from
# the flow's own picture, the routed one its floorplan
.PHONY: images
images: $(REPORTS)/3_place_layout.png $(REPORTS)/7_eco_floorplan.png
	convert $(REPORTS)/3_place_layout.png -resize 480x480 -colors 64 doc/images/placed_layout.png
	cp $(REPORTS)/7_eco_floorplan.png doc/images/routed_layout.png

# Figures of every stage in one table
stages: | $(RESULTS)/7_eco.gds $(REPORTS)/3_place_summary.rpt
	$(PYTHON) flow/stage_table.py --reports $(REPORTS) --logs $(LOGS) --out $(REPORTS)/stages.rpt

# Floorplan, scan and grid targets of a DEF: the placed one unless another is named
CHECK_DEF ?= $(RESULTS)/3_place.def
CHECK_STAGE ?= placed
check: $(CHECK_DEF)
	$(PYTHON) flow/check_floorplan.py --def $(CHECK_DEF) --stage $(CHECK_STAGE) --plan $(PLAN_DIR)/floorplan_plan.tcl \
		--config flow/config.mk --platform $(PLATFORM_DIR)

# No shape above M7 in the GDS that sign-off reads
.PHONY: layers
layers: $(RESULTS)/7_eco.gds
	$(PYTHON) flow/check_layers.py $(RESULTS)/7_eco.gds

# The level to GDS, the whole sign-off run and the project's own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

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
BOUND_RTL_DIR ?=

.PHONY: equiv startup scan

# Written anew on every call, so that verification never starts the flow again
$(VERIF)/netlist/bolan_sched.v: FORCE
	tools/write_netlist.sh $(VERIF_ODB) $@

equiv: $(NETLIST)
	tools/equiv.sh --netlist $(NETLIST) --synth $(EQUIV_SYNTH) --rtl '$(EQUIV_RTL)' --build $(VERIF)/equiv \
		--platform $(PLATFORM_DIR) --threads $(VERIF_THREADS) --wall $(EQUIV_WALL) --signature $(SIGNATURES)/synth

startup:
	STARTUP_BUILD=$(VERIF)/startup STARTUP_THREADS=$(VERIF_THREADS) STARTUP_RTL_DIR='$(STARTUP_RTL_DIR)' \
		tools/startup.sh

# Update to condition-bit bound of the RTL
.PHONY: bound
bound:
	BOUND_BUILD=$(VERIF)/bound BOUND_THREADS=$(VERIF_THREADS) BOUND_RTL_DIR='$(BOUND_RTL_DIR)' tools/condition_bound.sh

scan: $(NETLIST)
	tools/scan.sh --netlist $(NETLIST) --report $(SCAN_REPORT) --build $(VERIF)/scan --threads $(VERIF_THREADS)

# Hand-off views of the routed block
include flow/views.mk

# Release 1.1, the ECO of the merge change
include eco/eco.mk

# Release 1.2, the spare cells, and the metal-only trial
include spares/spares.mk

# Register port mend, and release 1.5, the 1.1 GHz grade laid out with it
include port/port.mk

# The 1.2 GHz grade, releases 2.0 and 2.3
include grade/grade.mk
