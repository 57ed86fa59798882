PYTHON ?= python3
SIM ?= poppy

LAYOUT_DIR ?= build/layout
CHECKS_DIR ?= build/checks
START_DEF ?= $(LAYOUT_DIR)/2_scan_swap.def
PLACED_DEF ?= $(LAYOUT_DIR)/7_detail_place.def
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
RULES_JSON ?= $(LAYOUT_DIR)/manufacturing_rules.json
SCAN_NETLIST ?= $(LAYOUT_DIR)/7_detail_place.v
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.json
SIM_OPTIONS = --timescale 1ns/1ps --threads 2 --build-threads 2

.PHONY: checks check-manufacturing check-vt check-utilization scan-sim reset-sim test-checks bench-run
checks: check-manufacturing check-vt check-utilization scan-sim reset-sim

check-manufacturing: $(FINAL_DEF) $(RULES_JSON)
	$(PYTHON) scripts/check_manufacturing.py --def $(FINAL_DEF) --rules $(RULES_JSON)

check-vt: $(FINAL_NETLIST)
	$(PYTHON) scripts/check_vt_share.py $(FINAL_NETLIST)

check-utilization: $(START_DEF) $(PLACED_DEF) $(FINAL_DEF)
	$(PYTHON) scripts/check_utilization.py --start $(START_DEF) --report $(PLACED_DEF) --report $(FINAL_DEF)

# scan shift through every chain of the stitched netlist
# The macro models' collision assertions are dropped, because shifting drives the
# macro controls with arbitrary patterns. The bench's own checks still fail the run.
SCAN_DIR = $(CHECKS_DIR)/scan

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS)
	mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift_sim.py bench --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)
	$(SIM) sim -f $(SCAN_DIR)/files.f --top scan_shift_tb $(SIM_OPTIONS) --no-assert > $(SCAN_DIR)/sim.log 2>&1 \
	  || { grep -v "^ *Time:" $(SCAN_DIR)/sim.log | tail -30; exit 1; }
	grep "scan_shift_tb:" $(SCAN_DIR)/sim.log
	grep -q "scan_shift_tb: PASS" $(SCAN_DIR)/sim.log

# four-state reset of the rtl; kit cells that the rtl instantiates get models from Liberty
RESET_DIR = $(CHECKS_DIR)/reset

reset-sim:
	mkdir -p $(RESET_DIR)
	files="$$($(PYTHON) scripts/design_files.py rtl)" || exit 1; \
	cells="$$(grep -ohE '\b\w+_ASAP7_75t_(L|R|SL)\b' $$files | sort -u)"; \
	if [ -n "$$cells" ]; then $(PYTHON) scripts/scan_shift_sim.py models $$cells -o $(RESET_DIR)/cells.v || exit 1; \
	else : > $(RESET_DIR)/cells.v; fi; \
	$(SIM) sim $$files tb/macros/*.sv $(RESET_DIR)/cells.v tb/reset/reset_x_tb.sv --top reset_x_tb $(SIM_OPTIONS) \
	  > $(RESET_DIR)/sim.log 2>&1 || { grep -v "^ *Time:" $(RESET_DIR)/sim.log | tail -30; exit 1; }
	grep "reset_x_tb:" $(RESET_DIR)/sim.log
	grep -q "reset_x_tb: PASS" $(RESET_DIR)/sim.log

# one bench run with plusargs of its own, for example BENCH_ARGS="+test=workload +seed=8 +windows=1001"
BENCH_RUN_DIR = $(CHECKS_DIR)/bench_run
BENCH_ARGS ?= +test=directed

bench-run:
	mkdir -p $(BENCH_RUN_DIR)
	rtl="$$($(PYTHON) scripts/design_files.py rtl)" || exit 1; \
	bench="$$($(PYTHON) scripts/design_files.py bench)" || exit 1; \
	cells="$$(grep -ohE '\b\w+_ASAP7_75t_(L|R|SL)\b' $$rtl | sort -u)"; \
	if [ -n "$$cells" ]; then $(PYTHON) scripts/scan_shift_sim.py models $$cells -o $(BENCH_RUN_DIR)/cells.v || exit 1; \
	else : > $(BENCH_RUN_DIR)/cells.v; fi; \
	$(SIM) sim -Itb -Irtl tb/macros/*.sv $(BENCH_RUN_DIR)/cells.v $$rtl $$bench --top tb_texture_cache $(SIM_OPTIONS) \
	  $(BENCH_ARGS) > $(BENCH_RUN_DIR)/sim.log 2>&1; \
	grep -E "FIGURE|window|BENCH" $(BENCH_RUN_DIR)/sim.log | tail -40; \
	tail -1 $(BENCH_RUN_DIR)/sim.log | grep -q "^BENCH PASS"

# each check on its bad inputs, which must fail for the stated reason, and on its good input
CASES = tests/cases
TEST_DIR = $(CHECKS_DIR)/test
MANUFACTURING_RULES = $(CASES)/check_manufacturing_rules.json

define must_pass
	@mkdir -p $(TEST_DIR)
	@{ $(1); } > $(TEST_DIR)/$(2).log 2>&1 || { tail -5 $(TEST_DIR)/$(2).log; echo "test-checks: $(2) fails but must pass"; exit 1; }
	@echo "test-checks: $(2) passes"
endef

define must_fail
	@mkdir -p $(TEST_DIR)
	@if { $(1); } > $(TEST_DIR)/$(2).log 2>&1; then tail -5 $(TEST_DIR)/$(2).log; echo "test-checks: $(2) passes but must fail"; exit 1; fi
	@grep -q "$(3)" $(TEST_DIR)/$(2).log || { tail -5 $(TEST_DIR)/$(2).log; echo "test-checks: $(2) fails, but not with '$(3)'"; exit 1; }
	@echo "test-checks: $(2) fails as it must ($(3))"
endef

manufacturing_case = $(PYTHON) scripts/check_manufacturing.py --def $(CASES)/check_manufacturing_$(1).def --rules $(MANUFACTURING_RULES)
scan_case = $(PYTHON) scripts/scan_shift_sim.py bench --netlist $(CASES)/scan_shift_sim_$(1).v \
	--chains $(CASES)/scan_shift_sim_$(2).json --out $(TEST_DIR)/scan_$(1) \
	&& $(SIM) sim -f $(TEST_DIR)/scan_$(1)/files.f --top scan_shift_tb $(SIM_OPTIONS) --no-assert
reset_case = $(SIM) sim $(CASES)/reset_sim_$(1).sv tb/reset/reset_x_tb.sv --top reset_x_tb $(SIM_OPTIONS)

test-checks:
	$(call must_pass,$(call manufacturing_case,good),check_manufacturing_good)
	$(call must_fail,$(call manufacturing_case,reserved_track),check_manufacturing_reserved_track,wires on reserved tracks: 2)
	$(call must_fail,$(call manufacturing_case,clock_trunk),check_manufacturing_clock_trunk,clock trunk segments below M5: 4)
	$(call must_fail,$(call manufacturing_case,abutted),check_manufacturing_abutted,abutted padded cells: 1)
	$(call must_fail,$(call manufacturing_case,truncated),check_manufacturing_truncated,the file is cut short)
	$(call must_pass,$(PYTHON) scripts/check_vt_share.py $(CASES)/check_vt_share_good.v,check_vt_share_good)
	$(call must_fail,$(PYTHON) scripts/check_vt_share.py $(CASES)/check_vt_share_over_limit.v,check_vt_share_over_limit,SLVT is 30.00%)
	$(call must_fail,$(PYTHON) scripts/check_vt_share.py $(CASES)/check_vt_share_unknown_cell.v,check_vt_share_unknown_cell,no known threshold voltage)
	$(call must_fail,$(PYTHON) scripts/check_vt_share.py $(CASES)/check_vt_share_truncated.v,check_vt_share_truncated,no endmodule)
	$(call must_pass,$(PYTHON) scripts/check_utilization.py --start $(CASES)/check_utilization_good.def,check_utilization_good)
	$(call must_fail,$(PYTHON) scripts/check_utilization.py --start $(CASES)/check_utilization_unknown_master.def,check_utilization_unknown_master,no LEF macro)
	$(call must_fail,$(PYTHON) scripts/check_utilization.py --start $(CASES)/check_utilization_good.def --report $(CASES)/check_utilization_missing.def,check_utilization_missing,cannot read)
	$(call must_pass,$(call scan_case,good,good),scan_shift_sim_good)
	$(call must_fail,$(call scan_case,blocked_clock,good),scan_shift_sim_blocked_clock,scan_shift_tb: FAIL)
	$(call must_fail,$(call scan_case,enable_missing,good),scan_shift_sim_enable_missing,scan_shift_tb: FAIL)
	$(call must_fail,$(call scan_case,good,wrong_length),scan_shift_sim_wrong_length,the chain report gives 5 flops)
	$(call must_fail,$(PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --compare $(CASES)/power_sources_stale.toml,power_sources_stale,differs from the feed points)
	$(call must_pass,$(call reset_case,good),reset_sim_good)
	$(call must_fail,$(call reset_case,unreset_output),reset_sim_unreset_output,reset_x_tb: FAIL)
