# Release 1.2: spare groups on release 1.1's routed layout, and the metal-only trial

# The grade's build gives its own folder, start database and threshold flavour
SPARE_BUILD ?= build/spares
SPARE_BASE ?= $(ECO_STEM)
SPARE_VT ?= R
SPARE_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_32x46.lef

# Lattice pitches of the specification (section Release 1.2 spare cells)
SPARE_BASE_PITCH ?= 12
SPARE_DENSE_PITCH ?= 9
SPARE_ANCHOR_REACH ?= 3
SPARE_SPREAD ?= 3

.PHONY: spare-plan spare-layout spare-gds spare-record spare-images

# The plan: lattice points on release 1.1's layout, by region
SPARE_PLAN := $(SPARE_BUILD)/spare_plan.tcl
spare-plan: $(SPARE_PLAN)

$(SIGNATURES)/spare_plan: FORCE | $(RESULTS)/$(SPARE_BASE).spef
	$(call signature,$(RESULTS)/$(SPARE_BASE).def spares/spare_plan.py flow/floorplan_picture.py,$(SPARE_BASE_PITCH) $(SPARE_DENSE_PITCH) $(SPARE_ANCHOR_REACH) $(SPARE_SPREAD)$(if $(filter-out R,$(SPARE_VT)), $(SPARE_VT)))

$(SPARE_PLAN): $(SIGNATURES)/spare_plan
	@mkdir -p $(SPARE_BUILD)
	$(PYTHON) spares/spare_plan.py --def $(RESULTS)/$(SPARE_BASE).def --lef $(SPARE_LEFS) --vt $(SPARE_VT) \
		--base-pitch $(SPARE_BASE_PITCH) --dense-pitch $(SPARE_DENSE_PITCH) \
		--anchor-reach $(SPARE_ANCHOR_REACH) --spread $(SPARE_SPREAD) \
		--out $(SPARE_PLAN).new --report $(SPARE_BUILD)/spare_plan.rpt
	mv $(SPARE_PLAN).new $(SPARE_PLAN)

# The spare stage on a routed database: $(1) stem written, $(2) start stem, $(3) its signature
define spare_stage
$(SIGNATURES)/$(1): FORCE | $(RESULTS)/$(2).spef $(SPARE_PLAN)
	$$(call signature,$(RESULTS)/$(2).odb $(SPARE_PLAN) $(ROUTE_HOOKS) spares/spare_stage.tcl tools/tools.mk,)

$(RESULTS)/$(1).spef: $(SIGNATURES)/$(1)
	SPARE_START=$(2) SPARE_STEM=$(1) SPARE_PLAN=$(CURDIR)/$(SPARE_PLAN) \
	$$(ORFS) run RUN_SCRIPT=$(CURDIR)/spares/spare_stage.tcl RUN_LOG_NAME_STEM=$(1)

$(SIGNATURES)/$(1)_gds: FORCE | $(RESULTS)/$(1).spef
	$$(call signature,$(RESULTS)/$(1).def flow/gds_pins.py flow/check_layers.py $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(RESULTS)/$(1).gds: $(SIGNATURES)/$(1)_gds
	$$(call stream,$(1))
endef

# Release 1.2: the spare stage on release 1.1's final database
SPARE_STEM := 9_spares
$(eval $(call spare_stage,$(SPARE_STEM),$(SPARE_BASE)))
spare-layout: $(RESULTS)/$(SPARE_STEM).spef
spare-gds: $(RESULTS)/$(SPARE_STEM).gds

# Its record: spares by type and region, reach to the flags and registers, and the picture
spare-record: $(REPORTS)/$(SPARE_STEM)_record.rpt

$(SIGNATURES)/spare_record: FORCE | $(RESULTS)/$(SPARE_STEM).spef
	$(call signature,$(RESULTS)/$(SPARE_STEM).def $(SPARE_PLAN) spares/spare_record.py spares/spare_plan.py,)

$(REPORTS)/$(SPARE_STEM)_record.rpt: $(SIGNATURES)/spare_record
	$(PYTHON) spares/spare_record.py --def $(RESULTS)/$(SPARE_STEM).def --lef $(SPARE_LEFS) --plan $(SPARE_PLAN) \
		--picture $(REPORTS)/$(SPARE_STEM)_layout.png --report $@.new
	mv $@.new $@

spare-images: spare-record
	cp $(REPORTS)/$(SPARE_STEM)_layout.png doc/images/spares_layout.png

# The project's own checks on the spared layout; the RTL is release 1.1's patched copy
SPARE_CHECK_VARS := CHECK_DEF=$(RESULTS)/$(SPARE_STEM).def CHECK_STAGE=final
SPARE_VERIF_VARS := VERIF_ODB=$(RESULTS)/$(SPARE_STEM).odb VERIF=$(SPARE_BUILD)/verif
.PHONY: spare-targets spare-layers spare-scan
spare-targets: spare-layout
	$(MAKE) --no-print-directory check $(SPARE_CHECK_VARS)

spare-layers: spare-gds
	$(PYTHON) flow/check_layers.py $(RESULTS)/$(SPARE_STEM).gds

# The spares hold no flop, so the chains are the ones that the flow stitched and reported
spare-scan: spare-layout
	$(MAKE) --no-print-directory scan $(SPARE_VERIF_VARS)

# Equivalence of the spared netlist with the build's own RTL and synthesis, as the grades
# build them
.PHONY: spare-equiv
spare-equiv: spare-layout
	$(MAKE) --no-print-directory equiv $(SPARE_VERIF_VARS)

# Metal-only trial: the spare stage on release 1.0's final database, then release 1.1's
# merge change made from those spares alone
TRIAL_SPARES := 8_trial_spares
TRIAL_METAL := 9_trial_metal
$(eval $(call spare_stage,$(TRIAL_SPARES),7_eco))

.PHONY: trial-spares trial-metal trial-gds
trial-spares: $(RESULTS)/$(TRIAL_SPARES).spef

$(SIGNATURES)/$(TRIAL_METAL): FORCE | $(RESULTS)/$(TRIAL_SPARES).spef
	$(call signature,$(RESULTS)/$(TRIAL_SPARES).odb $(ROUTE_HOOKS) spares/metal_eco.tcl eco/lookup_nets.py tools/tools.mk,)

$(RESULTS)/$(TRIAL_METAL).spef: $(SIGNATURES)/$(TRIAL_METAL)
	METAL_START=$(TRIAL_SPARES) METAL_STEM=$(TRIAL_METAL) ECO_PYTHON=$(PYTHON) \
	ECO_LIBERTY='$(wildcard $(CURDIR)/$(PLATFORM_DIR)/lib/NLDM/*_TT_*) $(CURDIR)/$(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib' \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/spares/metal_eco.tcl RUN_LOG_NAME_STEM=$(TRIAL_METAL)

$(SIGNATURES)/$(TRIAL_METAL)_gds: FORCE | $(RESULTS)/$(TRIAL_METAL).spef
	$(call signature,$(RESULTS)/$(TRIAL_METAL).def flow/gds_pins.py flow/check_layers.py $(PLATFORM_DIR)/KLayout/asap7.lyt,)

$(RESULTS)/$(TRIAL_METAL).gds: $(SIGNATURES)/$(TRIAL_METAL)_gds
	$(call stream,$(TRIAL_METAL))

trial-metal: $(RESULTS)/$(TRIAL_METAL).spef
trial-gds: $(RESULTS)/$(TRIAL_METAL).gds

# The trial's sign-off checks, with the DRC again at further seeds, and the DRC windows
# that hold its changed nets; a run record, not part of CI
.PHONY: trial-signoff
trial-signoff: trial-gds
	bash scripts/metal_trial.sh
