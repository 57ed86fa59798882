PNR ?= laypnr
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/texture_cache.synth.v
LAYOUT_SDC ?= constraints/texture_cache.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RULES_TCL = $(LAYOUT_DIR)/manufacturing_rules.tcl
RULES_JSON = $(LAYOUT_DIR)/manufacturing_rules.json

LAYOUT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) RULES_TCL=$(RULES_TCL)
LAYOUT_COMMON = flow/setup.tcl $(LAYOUT_SDC)

# one stage: run its script on the router, keep the log, show its tail on failure
define layout_stage
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$(2).log; exit 1; }
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(LAYOUT_NETLIST)
	$(call layout_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,scan_swap,2_scan_swap)

$(LAYOUT_DIR)/3_taps.odb: flow/taps.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/2_scan_swap.odb
	$(call layout_stage,taps,3_taps)

# the reserved tracks span the die, so the rules follow the floorplan
$(RULES_TCL): scripts/manufacturing_rules.py $(LAYOUT_DIR)/1_floorplan.odb
	$(PYTHON) scripts/manufacturing_rules.py --tcl $(RULES_TCL) --json $(RULES_JSON) \
	  --die $$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$3 / unit, $$4 / unit, $$7 / unit, $$8 / unit}' \
	    $(LAYOUT_DIR)/1_floorplan.def)

$(LAYOUT_DIR)/4_pdn.odb: flow/pdn.tcl flow/restrictions.tcl $(LAYOUT_COMMON) $(RULES_TCL) $(LAYOUT_DIR)/3_taps.odb
	$(call layout_stage,pdn,4_pdn)

$(LAYOUT_DIR)/5_global_place.odb: flow/global_place.tcl flow/restrictions.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/4_pdn.odb
	$(call layout_stage,global_place,5_global_place)

# Endpoints, constraints, macros and supplies are checked before the chains are stitched.
# The report is an order-only prerequisite of the next stage, so a new check redoes no stage.
$(LAYOUT_DIR)/5_global_place_checks.rpt: flow/gpl_checks.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_global_place.odb
	$(call layout_stage,gpl_checks,5_global_place_checks)

$(LAYOUT_DIR)/6_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_global_place.odb \
  | $(LAYOUT_DIR)/5_global_place_checks.rpt
	$(call layout_stage,scan_stitch,6_scan_stitch)

$(LAYOUT_DIR)/7_detail_place.odb: flow/detail_place.tcl flow/restrictions.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_scan_stitch.odb
	$(call layout_stage,detail_place,7_detail_place)

# the router draws no pictures, so OpenROAD renders the placed DEF
$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/7_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/7_detail_place.def PICTURE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

# macros, keep-out, regions and the main units' registers, drawn by KLayout for the README
$(LAYOUT_DIR)/floorplan.png: scripts/layout_picture.py $(LAYOUT_DIR)/7_detail_place.odb
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(LAYOUT_DIR)/7_detail_place.def $(PLATFORM_DIR)/lef $@ \
	  > $(LAYOUT_DIR)/floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/floorplan.log; exit 1; }

.PHONY: floorplan global_place place floorplan_check floorplan_check_test test-gpl-checks
floorplan: $(LAYOUT_DIR)/4_pdn.odb
global_place: $(LAYOUT_DIR)/5_global_place.odb $(LAYOUT_DIR)/5_global_place_checks.rpt
place: $(LAYOUT_DIR)/7_detail_place.odb $(LAYOUT_DIR)/placed.png $(LAYOUT_DIR)/floorplan.png

floorplan_check: $(LAYOUT_DIR)/7_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/7_detail_place.def \
	  --start-def $(LAYOUT_DIR)/2_scan_swap.def --chains $(LAYOUT_DIR)/scan_chains.json \
	  --flow flow --platform $(PLATFORM_DIR)

floorplan_check_test:
	LAYOUT_DIR=$(LAYOUT_DIR) sh scripts/test_check_floorplan.sh

# the placement checks on each bad input in tests/cases, which must fail for the stated
# reason, and on the placed design, which must pass
# Every case has its own folder with a database. SDC cases link the placed database and
# add their fragment to the constraints, edit cases write an edited copy.
GPL_TEST_DIR ?= build/h_gate
GPL_PLACED = $(LAYOUT_DIR)/5_global_place.odb

gpl_checks = PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(GPL_TEST_DIR)/$(1) SDC_FILE=$(2) \
	$(PNR) -exit flow/gpl_checks.tcl > $(GPL_TEST_DIR)/$(1)/checks.log 2>&1

define gpl_must_fail
	@if $(call gpl_checks,$(1),$(2)); then echo "test-gpl-checks: $(1) passes but must fail"; exit 1; fi
	@grep -qF -- "$(3)" $(GPL_TEST_DIR)/$(1)/checks.log || { tail -20 $(GPL_TEST_DIR)/$(1)/checks.log; \
	  echo "test-gpl-checks: $(1) fails, but not with '$(3)'"; exit 1; }
	@echo "test-gpl-checks: $(1) fails as it must ($(3))"
endef

define gpl_sdc_case
	@rm -rf $(GPL_TEST_DIR)/$(1) && mkdir -p $(GPL_TEST_DIR)/$(1)
	@ln -s $(abspath $(GPL_PLACED)) $(GPL_TEST_DIR)/$(1)/5_global_place.odb
	@cat $(LAYOUT_SDC) tests/cases/$(1).sdc > $(GPL_TEST_DIR)/$(1)/constraints.sdc
	$(call gpl_must_fail,$(1),$(GPL_TEST_DIR)/$(1)/constraints.sdc,$(2))
endef

define gpl_edit_case
	@rm -rf $(GPL_TEST_DIR)/$(1) && mkdir -p $(GPL_TEST_DIR)/$(1)
	@printf 'read_db %s\nsource %s\nwrite_db %s\n' $(GPL_PLACED) tests/cases/$(1).tcl \
	  $(GPL_TEST_DIR)/$(1)/5_global_place.odb > $(GPL_TEST_DIR)/$(1)/edit.tcl
	@$(PNR) -exit $(GPL_TEST_DIR)/$(1)/edit.tcl > $(GPL_TEST_DIR)/$(1)/edit.log 2>&1 \
	  || { tail -20 $(GPL_TEST_DIR)/$(1)/edit.log; echo "test-gpl-checks: $(1) could not be made"; exit 1; }
	$(call gpl_must_fail,$(1),$(LAYOUT_SDC),$(2))
endef

test-gpl-checks: $(GPL_PLACED) flow/gpl_checks.tcl
	$(call gpl_sdc_case,gpl_check_unknown_port,constraints that match nothing: 1)
	$(call gpl_sdc_case,gpl_check_untimed_output,unconstrained endpoints: 1)
	$(call gpl_edit_case,gpl_check_macro_in_keepout,u_payload_store.u_high.u_macro overlaps the keep-out)
	$(call gpl_edit_case,gpl_check_macro_off_grid,u_payload_store.u_low.u_macro is off the row grid)
	$(call gpl_edit_case,gpl_check_macro_not_fixed,u_payload_store.u_low.u_macro is not fixed (PLACED))
	$(call gpl_edit_case,gpl_check_open_supply_pin,open supply pins: 1)
	$(call gpl_edit_case,gpl_check_floating_strap,supply nets in several pieces: 1)
	@rm -rf $(GPL_TEST_DIR)/placed && mkdir -p $(GPL_TEST_DIR)/placed
	@ln -s $(abspath $(GPL_PLACED)) $(GPL_TEST_DIR)/placed/5_global_place.odb
	@$(call gpl_checks,placed,$(LAYOUT_SDC)) || { tail -20 $(GPL_TEST_DIR)/placed/checks.log; \
	  echo "test-gpl-checks: the placed design fails but must pass"; exit 1; }
	@echo "test-gpl-checks: the placed design passes"
