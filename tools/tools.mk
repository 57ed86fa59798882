SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# the stock flow runs on the router in place of openroad
OPENROAD_EXE = $(shell command -v $(PNR))

TOP = texture_cache
SORT_ENTRIES = 32
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).synth.v

$(SYNTH_NETLIST): tools/synth.tcl constraints/$(TOP).sdc $(wildcard design.json) $(RTL_FILES)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no rtl files"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SORT_ENTRIES=$(SORT_ENTRIES) $(SYNTH) tools/synth.tcl $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: synth equiv units
synth: $(SYNTH_NETLIST)

# cells of each unit, from a side run that keeps the module boundaries
UNITS_DIR = build/synth_units
units: tools/synth.tcl $(RTL_FILES)
	mkdir -p $(UNITS_DIR)
	SYNTH_OUT=$(UNITS_DIR) SORT_ENTRIES=$(SORT_ENTRIES) SYNTH_KEEP_UNITS=1 $(SYNTH) tools/synth.tcl $(RTL_FILES) \
	  > $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	grep -A2 "^=== " $(UNITS_DIR)/$(TOP).units.rpt

# equivalence of the last placed netlist with the rtl
# The flow sets EQUIV_NETLIST. The checker refuses paths through the build link and
# inputs in its own folder, so it runs in the real folder with the inputs one level down.
# scan_out is taken off both designs and scan_en is held low, because the chains
# exist only in the layout. Where the reference findings show an x of the rtl (a read
# past the end of an array, say), any netlist value is accepted there, since the
# netlist is free to choose one.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = build/equiv
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib \
	$(ASAP7_LIB_DIR)/fakeram7_64x28.lib \
	$(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
comma = ,
space = $(empty) $(empty)

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) -G SORT_ENTRIES=$(SORT_ENTRIES) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\s*,\s*\\?scan_out\b/$$1/s; s/^(\s*)output(\s*\[16:0\]\s*scan_out\s*;)/$$1wire$$2/m' \
	  $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -q "output.*scan_out" $(EQUIV_DIR)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings && echo dont_care || echo free)" \
	  "coarse_cells: true" \
	  "clock: ['gpu_clk', 'fabric_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL_ASAP7_75t_*', 'FILLER*_ASAP7_75t_*', 'DECAPx*_ASAP7_75t_*']" \
	  "hints: ['$$(realpath $(SYNTH_DIR))/stages']" \
	  "threads: 4" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml
