KLAYOUT_PYTHON ?= python3
VIEWS_DIR ?= build/views
ECO_PARASITICS ?= build/signoff/texture_cache/parasitics

BACKEND_COMMON = $(LAYOUT_COMMON) flow/restrictions.tcl flow/clock_trunk.tcl $(RULES_TCL)

# the router's own layer range for single nets, which the flow gives the clock trunk
export CLOCK_TRUNK_ROUTING = set_net_routing -layers
ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x128 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef)
ASAP7_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# clock tree, routing and the scripted eco, each on the router
$(LAYOUT_DIR)/8_cts.odb: flow/cts.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/7_detail_place.odb
	$(call layout_stage,cts,8_cts)

$(LAYOUT_DIR)/9_global_route.odb: flow/global_route.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/8_cts.odb
	$(call layout_stage,global_route,9_global_route)

$(LAYOUT_DIR)/10_detail_route.odb: flow/detail_route.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/9_global_route.odb
	$(call layout_stage,detail_route,10_detail_route)

# the eco reruns when sign-off leaves new parasitics, and passes a clean database on as it is
$(LAYOUT_DIR)/eco.odb: flow/eco.tcl $(BACKEND_COMMON) $(LAYOUT_DIR)/10_detail_route.odb $(wildcard $(ECO_PARASITICS)/*.spef)
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) ECO_PARASITICS=$(ECO_PARASITICS) $(PNR) -exit flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/eco.log; exit 1; }

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb
	$(call layout_stage,final,final)

# KLayout streams the DEF and merges the cells' own layout
$(LAYOUT_DIR)/final.gds: scripts/stream_gds.py $(LAYOUT_DIR)/final.def
	$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $(LAYOUT_DIR)/final.def \
	  --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(ASAP7_LEFS)) $(addprefix --gds ,$(ASAP7_GDS)) \
	  --allow-empty 'fake.*' --out $@ > $(LAYOUT_DIR)/stream.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/stream.log; exit 1; }

$(LAYOUT_DIR)/routed.png: flow/final.tcl $(LAYOUT_DIR)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DIR=$(LAYOUT_DIR) PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/final.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }

# hand-off views, one corner a session, and the abstract read back against the rules
$(VIEWS_DIR)/texture_cache_SS.lib $(VIEWS_DIR)/texture_cache.lef $(VIEWS_DIR)/texture_cache.spef &: \
  flow/views.tcl flow/check_abstract.tcl $(LAYOUT_COMMON) $(RULES_TCL) $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=slow $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_slow.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_slow.log; exit 1; }
	$(MAKE) --no-print-directory check-abstract

$(VIEWS_DIR)/texture_cache_FF.lib: flow/views.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/final.odb
	mkdir -p $(VIEWS_DIR)
	$(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=fast $(PNR) -exit flow/views.tcl > $(VIEWS_DIR)/views_fast.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_fast.log; exit 1; }

$(VIEWS_DIR)/texture_cache.sdc: $(LAYOUT_SDC)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/texture_cache.v: $(LAYOUT_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/texture_cache.gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

ABSTRACT_LEF ?= $(VIEWS_DIR)/texture_cache.lef

.PHONY: check-abstract
check-abstract:
	$(LAYOUT_ENV) ABSTRACT_LEF=$(ABSTRACT_LEF) $(PNR) -exit flow/check_abstract.tcl > $(VIEWS_DIR)/check_abstract.log 2>&1 \
	  || { grep "abstract:" $(VIEWS_DIR)/check_abstract.log | tail -20; exit 1; }
	grep "abstract:" $(VIEWS_DIR)/check_abstract.log

.PHONY: cts global_route detail_route eco final views
cts: $(LAYOUT_DIR)/8_cts.odb
global_route: $(LAYOUT_DIR)/9_global_route.odb
detail_route: $(LAYOUT_DIR)/10_detail_route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/routed.png $(LAYOUT_DIR)/floorplan.png
views: $(VIEWS_DIR)/texture_cache_SS.lib $(VIEWS_DIR)/texture_cache_FF.lib $(VIEWS_DIR)/texture_cache.lef \
  $(VIEWS_DIR)/texture_cache.spef $(VIEWS_DIR)/texture_cache.sdc $(VIEWS_DIR)/texture_cache.v $(VIEWS_DIR)/texture_cache.gds
