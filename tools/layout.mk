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

$(LAYOUT_DIR)/6_scan_stitch.odb: flow/scan_stitch.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/5_global_place.odb
	$(call layout_stage,scan_stitch,6_scan_stitch)

$(LAYOUT_DIR)/7_detail_place.odb: flow/detail_place.tcl flow/restrictions.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/6_scan_stitch.odb
	$(call layout_stage,detail_place,7_detail_place)

# the router draws no pictures, so OpenROAD renders the placed DEF
$(LAYOUT_DIR)/placed.png: flow/picture.tcl $(LAYOUT_DIR)/7_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/7_detail_place.def PICTURE_FILE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

.PHONY: floorplan global_place place floorplan_check floorplan_check_test
floorplan: $(LAYOUT_DIR)/4_pdn.odb
global_place: $(LAYOUT_DIR)/5_global_place.odb
place: $(LAYOUT_DIR)/7_detail_place.odb $(LAYOUT_DIR)/placed.png

floorplan_check: $(LAYOUT_DIR)/7_detail_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/7_detail_place.def \
	  --start-def $(LAYOUT_DIR)/2_scan_swap.def --chains $(LAYOUT_DIR)/scan_chains.json \
	  --flow flow --platform $(PLATFORM_DIR)

floorplan_check_test:
	LAYOUT_DIR=$(LAYOUT_DIR) sh scripts/test_check_floorplan.sh
