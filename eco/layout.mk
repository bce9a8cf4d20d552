# Release 1.3: the scrub fix as a metal-only ECO on the routed layouts of 1.2
#
#   make eco-layout     1.2's layouts, their sums checked, then the ECO's own
#                       build in $(BUILD)/eco: the partition's spares rewired
#                       and routed, its views, and both levels' GDS with fill
#   make eco-handoff    the hand-off of the ECO's layouts
#
# The ECO's build runs this Makefile again with ECO_PASS=1 and BUILD set to
# $(BUILD)/eco. There the final stage of each level starts from eco_spares,
# which reads the level's final database of 1.2 from BASE_BUILD.

ECO_RULES_cqm_port := eco/cqm_port.rules
ECO_RULES_draba_cqm :=

# A constant comes from a tie cell of the logic within 100 um, else from an
# island's tie, and no tie takes more loads than sign-off's fanout limit.
ECO_TIE_FANOUT := 8
ECO_TIE_REACH := 100

# DEF and GDS of release 1.2 (run record 020), first 16 digits of SHA-256
BASE_SUMS := cqm_port/final.def:3f4f139f7760af29 cqm_port/final.gds:40612ec366f19f5b \
  draba_cqm/final.def:371d602d25723bd0 draba_cqm/final.gds:673ccf0f6aa13e37

ECO_FILES := cqm_port/synth.v draba_cqm/synth/synchronizers.txt cqm_port/final.def cqm_port/final.gds \
  $(patsubst $(BUILD)/%,%,$(call level_lef,cqm_port) $(foreach corner,$(VIEW_CORNERS),$(call level_lib,cqm_port,$(corner)))) \
  draba_cqm/final.def draba_cqm/final.gds

.PHONY: eco-layout eco-base-sums eco-handoff eco-proof-base eco-view-compare test-eco-view-compare eco-image eco-masks test-eco-masks eco-top-unchanged

eco-base-sums: $(foreach sum,$(BASE_SUMS),$(BUILD)/$(firstword $(subst :, ,$(sum))))
	@status=0; \
	for entry in $(BASE_SUMS); do \
	  file=$${entry%%:*}; want=$${entry##*:}; \
	  got=$$(sha256sum $(BUILD)/$$file | cut -c1-16); \
	  if [ "$$got" = "$$want" ]; then echo "eco: base $$file $$got"; \
	  else echo "eco: base $$file is $$got, release 1.2 has $$want"; status=1; fi; \
	done; \
	exit $$status

# make in the ECO's own build, for its stages and for the checks on its layouts
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ECO_PASS=1 BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD)

eco-layout: eco-base-sums eco-sources
	$(ECO_MAKE) $(addprefix $(ECO_BUILD)/,$(ECO_FILES))

# The fixed partition's netlist is proved equal to the synthesized patched RTL
# by sign-off's equiv check, and to the patched RTL by its rtl check. The same
# two proofs against release 1.2's synthesis and RTL must fail on the scrub's
# register, which shows that the change is in the layout.
ECO_PROOF_OUT := $(ECO_BUILD)/proof_base
eco-proof-base: eco-layout $(BUILD)/cqm_port/synth.v
	@rm -rf $(ECO_PROOF_OUT)
	@! $(SIGNOFF) run signoff/cqm_port-eco.toml --only equiv,rtl -j $(THREADS) -D design=designs/cqm_port.json \
	  -D synth=build/cqm_port/synth.v --out $(ECO_PROOF_OUT) > $(ECO_BUILD)/proof_base.log 2>&1 \
	  || { cat $(ECO_BUILD)/proof_base.log; echo "eco-proof-base: FAIL, the fixed netlist proved equal to 1.2"; exit 1; }
	@cat $(ECO_BUILD)/proof_base.log
	@for check in equiv rtl; do \
	  grep -q "^FAIL  $$check" $(ECO_BUILD)/proof_base.log \
	    || { echo "eco-proof-base: FAIL, the $$check check did not fail against 1.2"; exit 1; }; \
	done
	@grep -q "fail registers: 1 of [0-9]* registers' next states differ from the synthesised netlist: u_shaper.scrub_read_blocked$$" \
	  $(ECO_BUILD)/proof_base.log \
	  || { echo "eco-proof-base: FAIL, the equiv check does not fail on scrub_read_blocked alone"; exit 1; }
	@echo "eco-proof-base: PASS, both proofs fail against release 1.2 on scrub_read_blocked"

# The partition's abstract must equal 1.2's, and its timing at the pins may
# move by 20 ps at most, which the rerouted wires' coupling to their
# neighbours can cause. The check must fail at a tolerance of 1 ps.
ECO_VIEW_TOLERANCE := 0.020
view_compare = $(PYTHON) scripts/view_compare.py \
  --lef $(call level_lef,cqm_port) $(ECO_BUILD)/cqm_port/views/cqm_port.lef \
  $(foreach corner,$(VIEW_CORNERS),--lib $(corner) $(call level_lib,cqm_port,$(corner)) \
    $(ECO_BUILD)/cqm_port/views/cqm_port_$(corner).lib) --tolerance $(1)
ECO_BASE_VIEWS := $(call level_lef,cqm_port) $(foreach corner,$(VIEW_CORNERS),$(call level_lib,cqm_port,$(corner)))
eco-view-compare: eco-layout $(ECO_BASE_VIEWS)
	@$(call view_compare,$(ECO_VIEW_TOLERANCE))

test-eco-view-compare: eco-layout $(ECO_BASE_VIEWS)
	@! $(call view_compare,0.001) > $(ECO_BUILD)/view_compare_tight.txt
	@grep -q "view-compare: FAIL" $(ECO_BUILD)/view_compare_tight.txt
	@echo "ok   view-compare fails at 1 ps: $$(tail -1 $(ECO_BUILD)/view_compare_tight.txt)"

# The masks that the ECO may change, cell by cell in the GDS: in the
# partition its wires and vias on Metal2 to Metal5 (the via cells carry the
# Metal1 pads and Via1 to Via4) with the fill there, and at the top the fill
# of Metal1 to Metal5. Every other layer, the base layers above all, must be
# 1.2's. The check must fail when one of the partition's layers is left out.
ECO_MASKS := cqm_port:cqm_port_VIA_Via* cqm_port:Metal[2-5] cqm_port:Metal[1-5]/fill draba_cqm:Metal[1-5]/fill
gds_compare = $(PYTHON) scripts/gds_compare.py $(BUILD)/$(1)/final.gds $(ECO_BUILD)/$(1)/final.gds \
  --layer-map $(LAYER_MAP) $(foreach mask,$(2),--allow '$(mask)')
eco-masks: eco-layout
	@$(call gds_compare,draba_cqm,$(ECO_MASKS))

test-eco-masks: eco-layout
	@! $(call gds_compare,draba_cqm,$(filter-out cqm_port:Metal[2-5],$(ECO_MASKS)) cqm_port:Metal[3-5]) \
	  > $(ECO_BUILD)/gds_compare_tight.txt
	@grep -q "not allowed to differ: cqm_port:Metal2$$" $(ECO_BUILD)/gds_compare_tight.txt
	@echo "ok   gds-compare fails with Metal2 left out: $$(tail -1 $(ECO_BUILD)/gds_compare_tight.txt)"

# Sign-off's frozen check refuses a start that equals the final layout, which
# the top's is. This stands in: the top's final DEF must be 1.2's byte for
# byte, and the same comparison must fail on the partition, which changed.
eco-top-unchanged: eco-layout
	@cmp $(BUILD)/draba_cqm/final.def $(ECO_BUILD)/draba_cqm/final.def \
	  && echo "eco-top-unchanged: PASS, the top's final DEF is 1.2's ($$(sha256sum < $(BUILD)/draba_cqm/final.def | cut -c1-16))"
	@! cmp -s $(BUILD)/cqm_port/final.def $(ECO_BUILD)/cqm_port/final.def \
	  || { echo "eco-top-unchanged: FAIL, the comparison finds the partition's changed DEF equal too"; exit 1; }
	@echo "ok   the same comparison tells the partition's DEFs apart"

# picture of the partition's ECO: its nets in red, the spare islands in yellow
ECO_IMAGE := $(ECO_BUILD)/cqm_port/eco_spares/eco.png
$(ECO_IMAGE): $(ECO_BUILD)/cqm_port/final.def $(FLOW)/eco_image.tcl
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(foreach m,$(call setting,cqm_port,MACRO_MASTERS),$(call sram_lef,$(m)))" \
	  IMAGE_DEF=$(ECO_BUILD)/cqm_port/final/stage.def ECO_REPORT=$(ECO_BUILD)/cqm_port/eco_spares/eco_report.txt \
	  IMAGE_PNG=$@ IMAGE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -threads $(LAYOUT_THREADS) $(FLOW)/eco_image.tcl > $(@D)/eco_image.log 2>&1 \
	  || { tail -20 $(@D)/eco_image.log; exit 1; }
	@test -s $@

eco-image: $(ECO_IMAGE)

# the hand-off of release 1.3, from the ECO's build into $(ECO_BUILD)/handoff
eco-handoff: eco-layout
	$(ECO_MAKE) handoff

ifeq ($(ECO_PASS),1)
define eco_spares_rules
$(BUILD)/$(1)/eco_spares/key: $(BASE_BUILD)/$(1)/final/stage.odb $(LAYOUT_LEFS_$(1)) $(ECO_RULES_$(1)) FORCE
	@$(PYTHON) $(FLOW)/stamp.py $$@ $(BASE_BUILD)/$(1)/final/stage.odb $(LAYOUT_LEFS_$(1)) $(ECO_RULES_$(1)) \
	  $(SDC_FILES) $(FLOW)/$(1)/config.mk $(COMMON_SCRIPTS) $(FLOW)/eco_spares.tcl $(FLOW)/eco_map.tcl \
	  "ECO_TIE_FANOUT=$(ECO_TIE_FANOUT)" "ECO_TIE_REACH=$(ECO_TIE_REACH)" "TOOLS=$(TOOL_VERSIONS)" "THREADS=$(LAYOUT_THREADS)"

$(BUILD)/$(1)/eco_spares/stage.odb: $(BUILD)/$(1)/eco_spares/key
	$(call run_stage,$(1),eco_spares,$(call level_env,$(1),eco_spares) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
	  INPUT_ODB=$(BASE_BUILD)/$(1)/final/stage.odb STAGE_ODB=$$@ STAGE_DEF=$(BUILD)/$(1)/eco_spares/stage.def \
	  ECO_RULES=$(ECO_RULES_$(1)) ECO_TIE_FANOUT=$(ECO_TIE_FANOUT) ECO_TIE_REACH=$(ECO_TIE_REACH) $(RUN_LAYOUT) $(FLOW)/eco_spares.tcl)

$(1).eco_spares: $(BUILD)/$(1)/eco_spares/stage.odb
endef
$(foreach level,$(LEVELS),$(eval $(call eco_spares_rules,$(level))))

# The top's RTL and synthesis are 1.2's, so the checks that name its
# synchronizers read 1.2's list.
$(BUILD)/draba_cqm/synth/synchronizers.txt: $(BASE_BUILD)/draba_cqm/synth/synchronizers.txt
	@mkdir -p $(@D)
	cp $< $@

# the spare report counts what the ECO took as taken, not as used
SPARE_TAKEN_cqm_port := $(BUILD)/cqm_port/eco_spares/taken_spares.txt
SPARE_TAKEN_draba_cqm := $(BUILD)/draba_cqm/eco_spares/taken_spares.txt

# The report must fail on the ECO's layout without the list of what it took,
# and with a spare on the list that the ECO did not take.
.PHONY: test-eco-spare-report
test-eco-spare-report: $(BUILD)/cqm_port/final.def
	@mkdir -p $(BUILD)/spare_tests
	@$(call spare_report_command,cqm_port,$(BUILD)/cqm_port/final.def) > $(BUILD)/spare_tests/eco.txt 2>&1 \
	  || { cat $(BUILD)/spare_tests/eco.txt; echo "test-eco-spare-report: FAIL, the ECO's layout does not pass"; exit 1; }
	@! $(PYTHON) scripts/spare_report.py --level cqm_port --def $(BUILD)/cqm_port/final.def \
	  --settings $(SPARE_SETTINGS_cqm_port) $(foreach lef,$(call gds_lefs,cqm_port),--lef $(lef)) \
	  > $(BUILD)/spare_tests/eco_untold.txt 2>&1
	@grep -q "used spares" $(BUILD)/spare_tests/eco_untold.txt
	@echo "ok   eco_untold: $$(tail -1 $(BUILD)/spare_tests/eco_untold.txt)"
	@{ cat $(SPARE_TAKEN_cqm_port); echo spare_0_nor2; } > $(BUILD)/spare_tests/eco_taken_extra.txt
	@! $(PYTHON) scripts/spare_report.py --level cqm_port --def $(BUILD)/cqm_port/final.def \
	  --settings $(SPARE_SETTINGS_cqm_port) $(foreach lef,$(call gds_lefs,cqm_port),--lef $(lef)) \
	  --taken $(BUILD)/spare_tests/eco_taken_extra.txt > $(BUILD)/spare_tests/eco_taken_extra.log 2>&1
	@grep -q "spare_0_nor2 taken by a fix, but its output drives nothing" $(BUILD)/spare_tests/eco_taken_extra.log
	@echo "ok   eco_taken_extra: $$(tail -1 $(BUILD)/spare_tests/eco_taken_extra.log)"

# The floorplan check on the ECO's final layouts. The ECO places nothing, so
# the check of the placed layout is 1.2's, and the synthesized netlist that
# names the synchronizers is 1.2's as well.
.PHONY: eco-check-final
eco-check-final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/stage.odb)
	$(foreach level,$(LEVELS),$(subst $(BUILD)/$(level)/synth/,$(BASE_BUILD)/$(level)/synth/,$(call check_floorplan_command,$(level),$(BUILD)/$(level)/final/stage.def)) \
	  | tee $(BUILD)/$(level)/final/check_floorplan.txt && ) true
endif
