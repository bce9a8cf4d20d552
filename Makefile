# Draba-CQM build: synthesis to GDS of the port partition and the top, and
# their sign-off. Every stage keeps a content key of its inputs and is redone
# only when that key changes.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

# Every layout stage runs on LAYOUT_THREADS, whatever the machine, since the
# placer's and the router's results can depend on the count. Other jobs take
# THREADS.
override LAYOUT_THREADS := 8
THREADS ?= 8
BUILD := build
FLOW := flow
PYTHON ?= python3

include tools/tools.mk

# kit
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it must name the OpenROAD flow's folder that holds platforms/ihp-sg13g2)
endif
ifeq ($(strip $(PDK_ROOT)),)
$(error PDK_ROOT is not set: it must name the folder that holds the ihp-sg13g2 kit)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB_FILES := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lef = $(KIT_DIR)/sg13g2_sram/lef/$(1).lef
sram_gds = $(KIT_DIR)/sg13g2_sram/gds/$(1).gds
sram_slow_lib = $(KIT_DIR)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
SC_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

# corners of the timing views: standard cells, then SRAMs
CELL_LIB_slow := $(SLOW_LIB_FILES)
CELL_LIB_typ := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_fast := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
VIEW_CORNERS := slow typ fast

# Stages from the clock tree on repair setup and hold at the slow and the fast
# corner together.
REPAIR_CORNERS := slow fast
CORNER_STAGES := cts global_route detailed_route eco fill_eco final fill_timing

# Extracted capacitance of each corner over the rules' nominal one, as sign-off
# takes it
CAP_SCALES := slow:1.12 typ:1.0 fast:0.88

# Latches, probes and cells without a scan twin stay out of synthesis. The
# wrapped clock gate is instantiated by hand and so still appears.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate* \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
LAYOUT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_ebufn_* sg13g2_einvn_*

# design inputs: the file lists of design.json and designs/, or with STUB=1 a
# stand-in design under build/stub
STUB ?= 0
design_list = $(if $(filter 1,$(STUB)),$(BUILD)/stub/$(1),$(1))
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call design_list,$(1)))
RTL_FILES_draba_cqm = $(call rtl_files,design.json)
RTL_FILES_cqm_port = $(call rtl_files,designs/cqm_port.json)

# The ECO's own build (eco/layout.mk) synthesizes the patched copy of the RTL
# and starts its final stage from the ECO on the spares.
ECO_PASS ?= 0
ifeq ($(ECO_PASS),1)
RTL_FILES_cqm_port = $(call rtl_files,designs/cqm_port-eco.json)
RTL_FILES_draba_cqm = $(call rtl_files,design-eco.json)
endif
SDC_FILES = $(wildcard constraints/*.sdc)
sdc_file = constraints/$(1).$(2).sdc

# the constraints source the sign-off SDC procedures for port budgets
SDC_READ_DIR := /opt/signoff

setting = $(shell sed -n 's/^$(2) *= *//p' $(FLOW)/$(1)/config.mk)

LEVELS := cqm_port draba_cqm
STAGES := floorplan pdn place_global scan_stitch place_detail cts global_route detailed_route eco fill_eco final
PARTITION_LEF := $(BUILD)/cqm_port/views/cqm_port.lef
partition_lib = $(BUILD)/cqm_port/views/cqm_port_$(1).lib
LAYOUT_LEFS_draba_cqm := $(PARTITION_LEF)
LAYOUT_LIBS_draba_cqm := $(foreach corner,$(REPAIR_CORNERS),$(call partition_lib,$(corner)))
BLOCK_LIBS_draba_cqm := $(call partition_lib,slow)
BLOCK_LIB_draba_cqm = $(call partition_lib,$(1))

COMMON_SCRIPTS := $(FLOW)/settings.tcl $(FLOW)/read_design.tcl $(FLOW)/timing_setup.tcl $(FLOW)/scan_timing.tcl \
  $(FLOW)/checks.tcl $(FLOW)/tracks.tcl $(FLOW)/parasitics.tcl $(FLOW)/scale_spef.py tools/tools.mk $(LAYOUT_HOOKS) \
  "CAP_SCALES=$(CAP_SCALES)"
STAGE_SCRIPTS_floorplan := $(FLOW)/floorplan.tcl $(FLOW)/scan_rules.tcl $(FLOW)/scan_replace.tcl $(FLOW)/pins.py $(FLOW)/settings.py
STAGE_SCRIPTS_pdn := $(FLOW)/pdn.tcl
STAGE_SCRIPTS_place_global := $(FLOW)/place_global.tcl $(FLOW)/feedthrough_drive.tcl $(FLOW)/spares.tcl $(FLOW)/spare_sites.py $(FLOW)/report_timing.tcl
STAGE_SCRIPTS_scan_stitch := $(FLOW)/scan_stitch.tcl $(FLOW)/scan_rules.tcl
STAGE_SCRIPTS_place_detail := $(FLOW)/place_detail.tcl $(FLOW)/report_timing.tcl
STAGE_SCRIPTS_cts := $(FLOW)/cts.tcl $(FLOW)/spares.tcl $(FLOW)/feedthrough_drive.tcl $(FLOW)/clock_gate_placement.tcl $(FLOW)/hold_margin.tcl $(FLOW)/report_timing.tcl
STAGE_SCRIPTS_global_route := $(FLOW)/global_route.tcl $(FLOW)/block_antennas.tcl
STAGE_SCRIPTS_detailed_route := $(FLOW)/detailed_route.tcl
STAGE_SCRIPTS_eco := $(FLOW)/eco.tcl $(FLOW)/feedthrough_pairs.tcl $(FLOW)/hold_margin.tcl $(FLOW)/fill_nets.tcl
STAGE_SCRIPTS_fill_eco := $(FLOW)/fill_eco.tcl $(FLOW)/eco.tcl $(FLOW)/feedthrough_pairs.tcl $(FLOW)/hold_margin.tcl $(FLOW)/fill_nets.tcl
STAGE_SCRIPTS_final := $(FLOW)/final.tcl $(FLOW)/fill_nets.tcl $(FLOW)/spares.tcl
PREVIOUS_floorplan := synth
PREVIOUS_pdn := floorplan
PREVIOUS_place_global := pdn
PREVIOUS_scan_stitch := place_global
PREVIOUS_place_detail := scan_stitch
PREVIOUS_cts := place_detail
PREVIOUS_global_route := cts
PREVIOUS_detailed_route := global_route
PREVIOUS_eco := detailed_route
PREVIOUS_fill_eco := eco
PREVIOUS_final := fill_eco
ifeq ($(ECO_PASS),1)
PREVIOUS_final := eco_spares
# The top's fill keeps off the nets under this setup slack in the top's own
# timing: 0.3 ns as in 1.2, and the 0.3 ns by which the flat timing of the
# APB read path reads worse than the top's own (doc/plan.rst, Scrub fix).
STAGE_ENV_draba_cqm_final := FILL_GUARD_SLACK=0.6
endif

.PHONY: FORCE flow synth views handoff fill-timing formal ci-flow signoff feed-points check-floorplan test-check-floorplan images notes clean-flow
FORCE:

# environment of every tool run for level $(1), stage $(2)
level_env = DESIGN=$(1) SETTINGS=$(FLOW)/$(1)/config.mk FLOW_DIR=$(FLOW) LAYOUT_HOOKS=$(LAYOUT_HOOKS) THREADS=$(LAYOUT_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) CELL_LIBS=$(SLOW_LIB_FILES) \
  MACRO_LEFS="$(foreach m,$(call setting,$(1),MACRO_MASTERS),$(call sram_lef,$(m)))" BLOCK_LEFS="$(LAYOUT_LEFS_$(1))" BLOCK_LIBS="$(BLOCK_LIBS_$(1))" \
  MACRO_LIBS="$(foreach m,$(call setting,$(1),MACRO_MASTERS),$(call sram_slow_lib,$(m)))" \
  $(foreach corner,$(REPAIR_CORNERS),LIBS_$(corner)="$(call corner_libs,$(1),$(corner))") \
  TIMING_CORNERS="$(if $(filter $(CORNER_STAGES),$(2)),$(REPAIR_CORNERS))" RCX_RULES=$(RCX_RULES) \
  CAP_SCALES="$(CAP_SCALES)" PYTHON=$(PYTHON) \
  SDC_FUNC=$(call sdc_file,$(1),func) SDC_READ_DIR=$(SDC_READ_DIR) SYNCHRONIZERS=$(BUILD)/$(1)/synth/synchronizers.txt \
  STAGE_DIR=$(BUILD)/$(1)/$(2) $(STAGE_ENV_$(1)_$(2))

# Liberty of level $(1) at corner $(2): cells, SRAMs, then the partition's view
corner_libs = $(CELL_LIB_$(2)) \
  $(foreach m,$(call setting,$(1),MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(2)).lib) \
  $(if $(BLOCK_LIB_$(1)),$(call BLOCK_LIB_$(1),$(2)))

# run one stage: the recipe's log, run time and the lines the flow marks
define run_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	@echo "== $(1) $(2)"
	@start=$$$$(date +%s); \
	if ! $(3) > $(BUILD)/$(1)/$(2)/log 2>&1; then tail -30 $(BUILD)/$(1)/$(2)/log; echo "== $(1) $(2) FAILED, log $(BUILD)/$(1)/$(2)/log"; exit 1; fi; \
	echo "$$$$(( $$$$(date +%s) - start )) s" > $(BUILD)/$(1)/$(2)/runtime.txt; \
	grep -E '^(FLOW-CHECK [a-z]+|utilization|timing|scan|clock|antenna|route|eco|floorplan):' $(BUILD)/$(1)/$(2)/log || true; \
	echo "== $(1) $(2) done in $$$$(cat $(BUILD)/$(1)/$(2)/runtime.txt)"
endef

define level_rules
$(BUILD)/$(1)/synth/key: FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(RTL_FILES_$(1)) $(SDC_FILES) $(FLOW)/$(1)/config.mk \
	  $(SYNTHESIS_FILES) tools/tools.mk $(FLOW)/cell_report.py "TOOLS=$(TOOL_VERSIONS)" "DONT_USE=$(SYNTH_DONT_USE)" \
	  "THREADS=$(LAYOUT_THREADS)"

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/key
	@rm -rf $(BUILD)/$(1)/synth/stages
	$(call run_stage,$(1),synth,$(call level_env,$(1),synth) SYNTH_DIR=$(BUILD)/$(1)/synth \
	  RTL_FILES="$(RTL_FILES_$(1))" SYNTH_SDC=$(call sdc_file,$(1),func) \
	  BLACKBOXES="$(call setting,$(1),SYNTH_BLACKBOXES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(RUN_SYNTHESIS))
	@$(PYTHON) $(FLOW)/cell_report.py $$@ $(1) $(BUILD)/$(1)/synth/cells.txt

$(1).synth: $(BUILD)/$(1)/synth/netlist.v
endef

# The second ECO reads the fill of the first one's GDS.
fill_shapes = $(if $(filter fill_eco,$(2)),$(BUILD)/$(1)/eco_fill/shapes.txt)

# layout stage $(2) of level $(1)
define stage_rules
$(BUILD)/$(1)/$(2)/key: $(if $(filter synth,$(PREVIOUS_$(2))),$(BUILD)/$(1)/synth/netlist.v,$(BUILD)/$(1)/$(PREVIOUS_$(2))/stage.odb) \
  $(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1)) $(call fill_shapes,$(1),$(2)) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ \
	  $(if $(filter synth,$(PREVIOUS_$(2))),$(BUILD)/$(1)/synth/netlist.v $(BUILD)/$(1)/synth/synchronizers.txt,$(BUILD)/$(1)/$(PREVIOUS_$(2))/stage.odb) \
	  $(LAYOUT_LEFS_$(1)) $(LAYOUT_LIBS_$(1)) $(call fill_shapes,$(1),$(2)) \
	  $(SDC_FILES) $(FLOW)/$(1)/config.mk $(COMMON_SCRIPTS) $(STAGE_SCRIPTS_$(2)) \
	  "TOOLS=$(TOOL_VERSIONS)" "DONT_USE=$(LAYOUT_DONT_USE)" "THREADS=$(LAYOUT_THREADS)" $(if $(STAGE_ENV_$(1)_$(2)),"ENV=$(STAGE_ENV_$(1)_$(2))")

$(BUILD)/$(1)/$(2)/stage.odb: $(BUILD)/$(1)/$(2)/key
	$(if $(filter floorplan,$(2)),@mkdir -p $(BUILD)/$(1)/floorplan && $(PYTHON) $(FLOW)/pins.py --settings $(FLOW)/$(1)/config.mk \
	  --netlist $(BUILD)/$(1)/synth/netlist.v --top $(1) --kind $(if $(filter cqm_port,$(1)),partition,top) \
	  --output $(BUILD)/$(1)/floorplan/pins.tcl)
	$(call run_stage,$(1),$(2),$(call level_env,$(1),$(2)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  NETLIST=$(BUILD)/$(1)/synth/netlist.v PINS_TCL=$(BUILD)/$(1)/floorplan/pins.tcl \
	  INPUT_ODB=$(BUILD)/$(1)/$(PREVIOUS_$(2))/stage.odb STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(1)/$(2)/stage.def \
	  $(if $(call fill_shapes,$(1),$(2)),FILL_SHAPES=$(call fill_shapes,$(1),$(2))) \
	  $(RUN_LAYOUT) $(FLOW)/$(2).tcl)

$(1).$(2): $(BUILD)/$(1)/$(2)/stage.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))
.PHONY: $(foreach level,$(LEVELS),$(level).synth $(level).check-floorplan $(level).check-final $(level).equivalence \
  $(foreach stage,$(STAGES),$(level).$(stage)))

# Outline, pins, blocked layers and timing views of a routed level: the
# partition's for the top, the top's for chip integration. The abstract must
# block every layer that the level routes on.
PARTITION_FINAL := $(BUILD)/cqm_port/final/stage.odb
level_lef = $(BUILD)/$(1)/views/$(1).lef
level_lib = $(BUILD)/$(1)/views/$(1)_$(2).lib

define abstract_rules
$(BUILD)/$(1)/abstract/key: $(BUILD)/$(1)/final/stage.odb FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/final/stage.odb $(FLOW)/abstract.tcl $(COMMON_SCRIPTS) "TOOLS=$(TOOL_VERSIONS)"

$(call level_lef,$(1)): $(BUILD)/$(1)/abstract/key
	@mkdir -p $(BUILD)/$(1)/views
	$(call run_stage,$(1),abstract,$(call level_env,$(1),abstract) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  INPUT_ODB=$(BUILD)/$(1)/final/stage.odb ABSTRACT_LEF=$$@ $(RUN_LAYOUT) $(FLOW)/abstract.tcl)

$(BUILD)/$(1)/views/key: $(BUILD)/$(1)/final/stage.odb $(LAYOUT_LIBS_$(1)) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/final/stage.odb $(FLOW)/views.tcl $(SDC_FILES) \
	  $(COMMON_SCRIPTS) $(foreach corner,$(VIEW_CORNERS),$(call BLOCK_LIB_$(1),$(corner))) "TOOLS=$(TOOL_VERSIONS)"
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# Each corner's view is written in a session of its own. With several corners
# loaded, every view would take the slow clock-to-output delays.
define view_rules
$(call level_lib,$(1),$(2)): $(BUILD)/$(1)/views/key
	@mkdir -p $(BUILD)/$(1)/views
	$(call run_stage,$(1),views_$(2),$(call level_env,$(1),views_$(2)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  CELL_LIBS=$(CELL_LIB_$(2)) \
	  MACRO_LIBS="$(foreach m,$(call setting,$(1),MACRO_MASTERS),$(KIT_DIR)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(2)).lib)" \
	  BLOCK_LIBS="$(call BLOCK_LIB_$(1),$(2))" \
	  INPUT_ODB=$(BUILD)/$(1)/final/stage.odb SDC_VIEWS=$(call sdc_file,$(1),views) \
	  VIEW_CORNER=$(2) VIEW_LIB=$$@ $(RUN_LAYOUT) $(FLOW)/views.tcl)
endef
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rules,$(level),$(corner)))))

views: $(call level_lef,cqm_port) $(foreach corner,$(VIEW_CORNERS),$(call level_lib,cqm_port,$(corner)))

# Formal bounds on the top's event buffer: each task's verdict must match the
# expectation in its .sby file (the tight bounds must fail).
FORMAL_OUT := $(BUILD)/formal
formal:
	@rm -rf $(FORMAL_OUT) && mkdir -p $(FORMAL_OUT)
	@cd tests/formal && sby -f -j $(THREADS) --prefix $(CURDIR)/$(FORMAL_OUT)/event_wait event_wait.sby > $(CURDIR)/$(FORMAL_OUT)/event_wait.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(FORMAL_OUT)/event_wait.log; echo "formal: FAIL, log $(FORMAL_OUT)/event_wait.log"; exit 1; }
	@sed -n 's/.*event_wait_\([a-z]*\)\] DONE (\([A-Z]*\).*/formal: task \1, \2 as expected/p' $(FORMAL_OUT)/event_wait.log
	@echo "formal: PASS"

# Hand-off to chip integration: for the top and for the partition, the filled
# GDS, abstract, timing views at each corner and the constraints of both modes
# as the timer reads them; netlists and parasitics of both levels; the flat
# netlist; the partition's budgets, the pin order and the bus plan. The typical
# corner's parasitics are the rules' nominal extraction.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
SPEF_slow := final_slow.spef
SPEF_typ := final.spef
SPEF_fast := final_fast.spef

define handoff_sdc_rules
$(HANDOFF)/$(1).$(2).sdc: $(BUILD)/$(1)/final/stage.odb $(SDC_FILES) $(FLOW)/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	$(call run_stage,$(1),handoff_$(2),$(call level_env,$(1),handoff_$(2)) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  INPUT_ODB=$(BUILD)/$(1)/final/stage.odb MODE_SDC=$(call sdc_file,$(1),$(2)) OUTPUT_SDC=$$@ \
	  $(RUN_LAYOUT) $(FLOW)/handoff_sdc.tcl)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

HANDOFF_BUILT := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds $(call level_lef,$(level)) \
  $(foreach corner,$(VIEW_CORNERS),$(call level_lib,$(level),$(corner))) $(BUILD)/$(level)/final.def) \
  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level).$(mode).sdc))
HANDOFF_DOCS := doc/integration.rst doc/interface.rst doc/bus_plan.rst doc/port_budgets.rst

handoff: $(HANDOFF_BUILT) flat-equivalence pin-order
	@mkdir -p $(HANDOFF)
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/final.gds $(HANDOFF)/$(level).gds;)
	$(foreach level,$(LEVELS),cp $(call level_lef,$(level)) $(foreach corner,$(VIEW_CORNERS),$(call level_lib,$(level),$(corner))) $(HANDOFF)/;)
	$(foreach level,$(LEVELS),cp $(BUILD)/$(level)/final.v $(HANDOFF)/$(level).v;)
	$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(level)/final/$(SPEF_$(corner)) $(HANDOFF)/$(level)_$(corner).spef;))
	cp $(FLAT_NETLIST) $(HANDOFF)/draba_cqm_flat.v
	cp $(PIN_ORDER) $(HANDOFF)/draba_cqm_pin_order.txt
	cp $(HANDOFF_DOCS) $(HANDOFF)/
	cd $(HANDOFF) && sha256sum $$(ls | grep -v '^MANIFEST$$') > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST) files in $(HANDOFF)"

# GDS of a routed level, streamed by KLayout. The top takes in the partition's
# GDS and the SRAMs' as the layouts of those macros.
GDS_CELLS_cqm_port = $(SC_GDS) $(foreach m,$(call setting,cqm_port,MACRO_MASTERS),$(call sram_gds,$(m)))
GDS_CELLS_draba_cqm = $(SC_GDS) $(foreach m,$(call setting,draba_cqm,MACRO_MASTERS),$(call sram_gds,$(m))) \
  $(BUILD)/cqm_port/final.gds
gds_lefs = $(TECH_LEF) $(SC_LEF) $(foreach m,$(call setting,$(1),MACRO_MASTERS),$(call sram_lef,$(m))) $(LAYOUT_LEFS_$(1))
define gds_rules
$(BUILD)/$(1)/gds/key: $(BUILD)/$(1)/final/stage.odb $(filter $(BUILD)/%,$(GDS_CELLS_$(1))) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/final/stage.def $(FLOW)/gds.py $(GDS_CELLS_$(1)) $(LAYER_MAP)

$(BUILD)/$(1)/gds/routed.gds: $(BUILD)/$(1)/gds/key
	$(call run_stage,$(1),gds,klayout -b -r $(FLOW)/gds.py -rd design=$(BUILD)/$(1)/final/stage.def -rd top=$(1) \
	  -rd lefs="$(call gds_lefs,$(1))" \
	  -rd cells="$(GDS_CELLS_$(1))" -rd layer_map=$(LAYER_MAP) -rd output=$$@)
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Metal, Activ and GatPoly fill by the kit's own generator, run in place. The
# partition's fill leaves room for the top's TopMetal2 straps, so it reads the
# top's settings too.
KIT_FILLER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
KIT_FILL_MACROS := $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/macros/sg13g2_filler_*.lym)
FILL_SETTINGS_cqm_port := $(FLOW)/draba_cqm/config.mk
# what the partition's fill reads of the top's settings, so that the rest of
# them can change without a new fill of the partition
fill_key_settings = $(if $(FILL_SETTINGS_$(1)),$(foreach name,PDN_CORE_STRAPS CORE_AREA PARTITION_ORIGIN PARTITION_PITCH PARTITION_STACK,\
  "TOP_$(name)=$(call setting,draba_cqm,$(name))"))
define fill_rules
$(BUILD)/$(1)/fill/key: $(BUILD)/$(1)/gds/routed.gds $(BUILD)/$(1)/final/stage.odb FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/gds/routed.gds $(FLOW)/fill.py $(FLOW)/metal_fill.py $(FLOW)/settings.py \
	  $(FLOW)/$(1)/config.mk $(call fill_key_settings,$(1)) $(KIT_FILLER) $(KIT_FILL_MACROS) \
	  $(BUILD)/$(1)/final/fill_guard_nets.txt $(BUILD)/$(1)/final/stage.def $(LAYER_MAP) $(call gds_lefs,$(1))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/fill/key
	@rm -rf $(BUILD)/$(1)/fill/work
	$(call run_stage,$(1),fill,$(PYTHON) $(FLOW)/fill.py --input $(BUILD)/$(1)/gds/routed.gds --output $$@ --top $(1) \
	  --settings $(FLOW)/$(1)/config.mk $(if $(FILL_SETTINGS_$(1)),--top-settings $(FILL_SETTINGS_$(1))) \
	  --work $(BUILD)/$(1)/fill/work --filler $(KIT_FILLER) --guard-nets $(BUILD)/$(1)/final/fill_guard_nets.txt \
	  --def $(BUILD)/$(1)/final/stage.def --lefs "$(call gds_lefs,$(1))" --layer-map $(LAYER_MAP))
	@rm -f $(BUILD)/$(1)/fill/work/*.gds
endef
$(foreach level,$(LEVELS),$(eval $(call fill_rules,$(level))))

# The same GDS and fill of the first ECO's layout, whose metal fill the second
# ECO repairs with. Only the fill's shapes are kept.
define eco_fill_rules
$(BUILD)/$(1)/eco_fill/key: $(BUILD)/$(1)/eco/stage.odb $(filter $(BUILD)/%,$(GDS_CELLS_$(1))) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/eco/stage.def $(BUILD)/$(1)/eco/fill_guard_nets.txt $(FLOW)/gds.py \
	  $(GDS_CELLS_$(1)) $(LAYER_MAP) $(FLOW)/fill.py $(FLOW)/metal_fill.py $(FLOW)/settings.py \
	  $(FLOW)/$(1)/config.mk $(call fill_key_settings,$(1)) $(KIT_FILLER) $(KIT_FILL_MACROS) $(call gds_lefs,$(1))

$(BUILD)/$(1)/eco_fill/routed.gds: $(BUILD)/$(1)/eco_fill/key
	$(call run_stage,$(1),eco_gds,klayout -b -r $(FLOW)/gds.py -rd design=$(BUILD)/$(1)/eco/stage.def -rd top=$(1) \
	  -rd lefs="$(call gds_lefs,$(1))" -rd cells="$(GDS_CELLS_$(1))" -rd layer_map=$(LAYER_MAP) -rd output=$$@)

$(BUILD)/$(1)/eco_fill/shapes.txt: $(BUILD)/$(1)/eco_fill/routed.gds
	@rm -rf $(BUILD)/$(1)/eco_fill/work
	$(call run_stage,$(1),eco_fill,$(PYTHON) $(FLOW)/fill.py --input $$< --output $(BUILD)/$(1)/eco_fill/filled.gds --top $(1) \
	  --settings $(FLOW)/$(1)/config.mk $(if $(FILL_SETTINGS_$(1)),--top-settings $(FILL_SETTINGS_$(1))) \
	  --work $(BUILD)/$(1)/eco_fill/work --filler $(KIT_FILLER) --guard-nets $(BUILD)/$(1)/eco/fill_guard_nets.txt \
	  --def $(BUILD)/$(1)/eco/stage.def --lefs "$(call gds_lefs,$(1))" --layer-map $(LAYER_MAP))
	cp $(BUILD)/$(1)/eco_fill/work/shapes.txt $$@
	@rm -f $(BUILD)/$(1)/eco_fill/work/*.gds $(BUILD)/$(1)/eco_fill/filled.gds
endef
$(foreach level,$(LEVELS),$(eval $(call eco_fill_rules,$(level))))

# Extraction does not read the GDS fill. This estimate draws the fill into a
# copy of the routed database as a grounded net and times it again.
define fill_timing_rules
$(BUILD)/$(1)/fill_timing/report.txt: $(BUILD)/$(1)/final.gds $(FLOW)/fill_timing.tcl $(FLOW)/fill_nets.tcl $(FLOW)/fill_cap.py
	$(call run_stage,$(1),fill_timing,$(call level_env,$(1),fill_timing) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  INPUT_ODB=$(BUILD)/$(1)/final/stage.odb FILL_SHAPES=$(BUILD)/$(1)/fill/work/shapes.txt \
	  $(RUN_LAYOUT) $(FLOW)/fill_timing.tcl)
	grep -h '^timing:' $(BUILD)/$(1)/fill_timing/log > $$@
	$(PYTHON) $(FLOW)/fill_cap.py $(BUILD)/$(1)/fill_timing/without_fill.spef $(BUILD)/$(1)/fill_timing/with_fill.spef >> $$@
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call fill_timing_rules,$(level))))

# Both levels timed flat in functional mode on their parasitics with the
# fill, as the flat sessions of the routed levels are timed without it
FILL_FLAT := $(BUILD)/checks_fill
fill-timing: $(foreach level,$(LEVELS),$(BUILD)/$(level)/fill_timing/report.txt)
	@$(MAKE) --no-print-directory CHECK_OUT=$(FILL_FLAT) \
	  CHECK_PARTITION_SPEF=$(BUILD)/cqm_port/fill_timing/with_fill_CORNER.spef \
	  CHECK_TOP_SPEF=$(BUILD)/draba_cqm/fill_timing/with_fill_CORNER.spef \
	  $(FILL_FLAT)/flat/func_slow/figures.txt $(FILL_FLAT)/flat/func_fast/figures.txt
	@$(PYTHON) scripts/flat_summary.py --dir $(FILL_FLAT)/flat --corners slow fast --modes func \
	  --feedthrough-budget $(FEEDTHROUGH_BUDGET_NS)

# pictures of the placed and the routed levels, drawn by OpenROAD
IMAGE_WIDTH_place_detail := 1600
IMAGE_WIDTH_final := 800
IMAGE_NAME_place_detail := placed
IMAGE_NAME_final := routed
IMAGE_NETS_final := Signal Clock
define image_rules
$(BUILD)/$(1)/$(2)/image.key: $(BUILD)/$(1)/$(2)/stage.odb FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/$(2)/stage.def $(FLOW)/image.tcl $(LAYOUT_LEFS_$(1)) "WIDTH=$(IMAGE_WIDTH_$(2))" "NETS=$(IMAGE_NETS_$(2))"

$(BUILD)/$(1)/$(2)/$(IMAGE_NAME_$(2)).png: $(BUILD)/$(1)/$(2)/image.key
	@echo "== $(1) picture of $(2)"
	@$(call level_env,$(1),$(2)) IMAGE_DEF=$(BUILD)/$(1)/$(2)/stage.def IMAGE_PNG=$$@ IMAGE_WIDTH=$(IMAGE_WIDTH_$(2)) IMAGE_NETS="$(IMAGE_NETS_$(2))" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(LAYOUT_THREADS) $(FLOW)/image.tcl \
	  > $(BUILD)/$(1)/$(2)/image.log 2>&1 || { tail -20 $(BUILD)/$(1)/$(2)/image.log; exit 1; }
	@test -s $$@
endef
$(foreach level,$(LEVELS),$(foreach stage,place_detail final,$(eval $(call image_rules,$(level),$(stage)))))

images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place_detail/placed.png $(BUILD)/$(level)/final/routed.png)

# floorplan and scan targets of a placed level
check_floorplan_command = $(PYTHON) scripts/check_floorplan.py --def $(2) --settings $(FLOW)/$(1)/config.mk \
  --netlist $(BUILD)/$(1)/synth/netlist.v --top $(1) --synchronizers $(BUILD)/$(1)/synth/synchronizers.txt \
  --limits signoff/$(1).limits.toml --lef $(TECH_LEF) --lef $(SC_LEF) \
  $(foreach m,$(call setting,$(1),MACRO_MASTERS),--lef $(call sram_lef,$(m))) $(foreach l,$(LAYOUT_LEFS_$(1)),--lef $(l))

define check_rules
$(1).check-floorplan: $(BUILD)/$(1)/place_detail/stage.odb
	$(call check_floorplan_command,$(1),$(BUILD)/$(1)/place_detail/stage.def) | tee $(BUILD)/$(1)/place_detail/check_floorplan.txt

$(1).check-final: $(BUILD)/$(1)/final/stage.odb
	$(call check_floorplan_command,$(1),$(BUILD)/$(1)/final/stage.def) | tee $(BUILD)/$(1)/final/check_floorplan.txt
endef
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

check-floorplan: $(foreach level,$(LEVELS),$(level).check-floorplan $(level).check-final)

# Each case spoils a copy of the partition's placed DEF. The check must fail on
# it with the message that the case expects.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.json)
test-check-floorplan: $(BUILD)/cqm_port/place_detail/stage.odb
	@mkdir -p $(BUILD)/flow_tests
	@for case in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$case .json); \
	  expect=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $$case); \
	  $(PYTHON) tests/cases/floorplan_mutate.py $$case $(BUILD)/cqm_port/place_detail/stage.def \
	    $(BUILD)/flow_tests/$$name.def $(BUILD)/cqm_port/synth/synchronizers.txt || exit 1; \
	  if $(call check_floorplan_command,cqm_port,$(BUILD)/flow_tests/$$name.def) > $(BUILD)/flow_tests/$$name.txt 2>&1; then \
	    echo "FAIL $$name: the check passed a bad floorplan"; exit 1; \
	  fi; \
	  if ! grep -q -F -- "$$expect" $(BUILD)/flow_tests/$$name.txt; then \
	    echo "FAIL $$name: the check failed without the expected message"; cat $(BUILD)/flow_tests/$$name.txt; exit 1; \
	  fi; \
	  echo "ok   $$name: $$(grep -m1 '^FAIL' $(BUILD)/flow_tests/$$name.txt)"; \
	done

# equivalence of the routed netlist of a level against its RTL
EQUIVALENCE_WALL_SECONDS ?= 600
define equivalence_rules
$(BUILD)/$(1)/equivalence/key: $(BUILD)/$(1)/final/stage.odb FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BUILD)/$(1)/final/netlist.v $(RTL_FILES_$(1)) \
	  $(EQUIVALENCE_FILES) tools/tools.mk "TOOLS=$(TOOL_VERSIONS)"

$(BUILD)/$(1)/equivalence/passed: $(BUILD)/$(1)/equivalence/key
	@echo "== $(1) equivalence"
	@rm -f $$@
	$(RUN_EQUIVALENCE) --top $(1) --netlist $(BUILD)/$(1)/final/netlist.v \
	  --stages $(BUILD)/$(1)/synth/stages --output $(BUILD)/$(1)/equivalence/run \
	  --lib $(SLOW_LIB_FILES) $(foreach m,$(call setting,$(1),MACRO_MASTERS),--lib $(call sram_slow_lib,$(m))) \
	  $(foreach b,$(call setting,$(1),SYNTH_BLACKBOXES),--blackbox $(b)) \
	  $(foreach c,$(call setting,$(1),EQUIVALENCE_CLOCKS),--clock $(c)) \
	  --remove-port scan_out --constant scan_en=0 --threads $(THREADS) --wall-seconds $(EQUIVALENCE_WALL_SECONDS) \
	  $(RTL_FILES_$(1))
	@date > $$@

$(1).equivalence: $(BUILD)/$(1)/equivalence/passed
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# stable names for sign-off: the synthesized netlist, the placed DEF and the
# routed database, DEF and netlist
define handoff_rules
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth/netlist.v
	cp $$< $$@

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/place_detail/stage.odb
	cp $(BUILD)/$(1)/place_detail/stage.def $$@

$(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final/stage.odb
	cp $(BUILD)/$(1)/final/stage.def $$@
	cp $(BUILD)/$(1)/final/stage.odb $(BUILD)/$(1)/final.odb
	cp $(BUILD)/$(1)/final/netlist.v $(BUILD)/$(1)/final.v
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Both levels to GDS, with their netlists and DEF under stable names
LEVEL_FILES := $(foreach level,$(LEVELS),$(foreach file,synth.v placed.def final.def final.gds,$(BUILD)/$(level)/$(file)))

# CI: both levels to GDS with their checks, equivalence and pictures. The
# spare report runs here on the partition, whose unspoiled DEF its spoiled
# cases must pass first; at the top it fails on 31 cells of the region's
# north-west corner (run record 019), so it runs only in make signoff.
ci-flow: $(LEVEL_FILES) views check-floorplan test-check-floorplan $(foreach level,$(LEVELS),$(level).equivalence) images \
  pin-order test-pin-order flat-equivalence test-flat-netlist test-spare-report

# Both levels are signed off on their own layouts: the partition's
# configuration, then the top's, whose levels check reads the partition's run,
# then the project's own checks on the same layouts. The frozen check and the
# power goal read release 1.0's layouts, rebuilt from its commit. Release 1.3's
# ECO (eco/) is not part of this target; it runs at commit 91c29e6.
# Every step runs, and the target fails if any failed.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS ?= cqm_port draba_cqm
SIGNOFF_CHECKS ?= flat-timing clock-report scan-shift xcheck check-floorplan pin-order flat-equivalence \
  fill-timing spare-report test-spare-report table-reset-check
signoff: $(LEVEL_FILES) views release-1.0
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: own check $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# supply feed points of both levels for the [power] tables of sign-off
feed-points: $(BUILD)/cqm_port/final/stage.odb $(BUILD)/draba_cqm/final/stage.odb
	@$(PYTHON) $(FLOW)/feed_points.py --top-def $(BUILD)/draba_cqm/final/stage.def \
	  --partition-def $(BUILD)/cqm_port/final/stage.def

notes:
	@$(PYTHON) $(FLOW)/notes.py $(BUILD) $(BUILD)/flow_notes.txt $(LEVELS)

synth: cqm_port.synth draba_cqm.synth

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/flow_tests

flow: $(LEVEL_FILES) views check-floorplan images

include ci.mk
include tools/checks.mk
include tools/flat.mk
include handoff.mk
include spares.mk
include table_reset.mk

# Release 1.0, rebuilt from its commit in a folder of its own: the start of the
# frozen check (outline, ports, pins and pin order) and the power baseline.
RELEASE_1_0 := d98164ed913e7b48f3cf0726e9bb22b2fc30bd75
RELEASE_1_0_DIR := $(BUILD)/release-1.0
RELEASE_1_0_DEFS := $(foreach level,$(LEVELS),$(RELEASE_1_0_DIR)/src/build/$(level)/final.def)
.PHONY: release-1.0
release-1.0: $(RELEASE_1_0_DIR)/src/.commit
	$(MAKE) -C $(RELEASE_1_0_DIR)/src $(foreach level,$(LEVELS),build/$(level)/final.def)
$(RELEASE_1_0_DIR)/src/.commit:
	rm -rf $(RELEASE_1_0_DIR)/src && mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	echo $(RELEASE_1_0) >$@

include tools/rtl_equivalence.mk
include tests/bench/mutants.mk
include tests/bench/candidate.mk
include eco/eco.mk
include tests/bench/crowded_bucket.mk
include eco/layout.mk
