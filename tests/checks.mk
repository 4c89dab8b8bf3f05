CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(BUILD_DIR)/final/$(BLOCK).v
CHECK_SPEF ?= $(wildcard $(BUILD_DIR)/final/$(BLOCK).spef)

.PHONY: checks check-scan-shift check-scan-shift-place check-scan-enable check-four-state check-power check-gating check-handoff power-table

checks: check-scan-shift check-scan-enable check-four-state check-power check-gating

check-scan-shift:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/scan_shift/scan_shift.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan_shift 2>&1 | tee $(CHECKS_DIR)/scan_shift.log

# The placed database already holds the stitched chains
$(CHECKS_DIR)/place/$(BLOCK).v: $(BUILD_DIR)/2_place.odb
	@mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@ openroad -no_init -no_splash -exit tests/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

check-scan-shift-place: $(CHECKS_DIR)/place/$(BLOCK).v
	python3 tests/scan_shift/scan_shift.py $< --out $(CHECKS_DIR)/scan_shift_place 2>&1 | tee $(CHECKS_DIR)/scan_shift_place.log

# The scan enable's own timing in shift mode, on the final database and its parasitics, or on
# another database (placement parasitics then) given as SCAN_ENABLE_DATABASE with SCAN_ENABLE_SPEF=
SCAN_ENABLE_DATABASE ?= $(BUILD_DIR)/final/$(BLOCK).odb
SCAN_ENABLE_SPEF ?= $(CHECK_SPEF)
check-scan-enable:
	@mkdir -p $(CHECKS_DIR)
	SCAN_ENABLE_DATABASE=$(SCAN_ENABLE_DATABASE) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/scan_enable.tcl 2>&1 | tee $(CHECKS_DIR)/scan_enable.log

check-four-state:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/four_state/four_state.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/four_state 2>&1 | tee $(CHECKS_DIR)/four_state.log

check-power:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/power/power.py $(CHECK_NETLIST) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --sdc $(SDC) \
	  --out $(CHECKS_DIR)/power 2>&1 | tee $(CHECKS_DIR)/power.log

check-gating:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/gating/gating.py $(CHECK_NETLIST) 2>&1 | tee $(CHECKS_DIR)/gating.log

# Reads the installed hand-off views back in the tools and holds the models' port timing to the budgets
PYTHON_EXE ?= python3
check-handoff:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/handoff/check_handoff.py $(HANDOFF_DIR) --work $(CHECKS_DIR)/handoff --block $(BLOCK) \
	  --threads $(THREADS) 2>&1 | tee $(CHECKS_DIR)/handoff.log

# POWER TABLE
# Written into doc/ from the final netlist and its parasitics, or from others named on the command
# line: make power-table CHECK_NETLIST=... POWER_SPEF=... POWER_NOTE="where the netlist comes from"
POWER_SPEF ?= $(BUILD_DIR)/final/$(BLOCK).spef
POWER_JOBS ?= 3
POWER_NOTE ?=

power-table:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/power/table.py $(CHECK_NETLIST) --spef $(POWER_SPEF) --sdc $(SDC) --jobs $(POWER_JOBS) \
	  --note "$(POWER_NOTE)" --out $(CHECKS_DIR)/power_table --table doc/power_table.rst 2>&1 \
	  | tee $(CHECKS_DIR)/power_table.log

# LANE BENCH
# The bench at five and four lanes, which the sign-off bench (the RTL's default of three) never
# builds, and three-lane runs that sign-off's list does not hold. Each entry is one run's plusargs.
# Every lane count runs even when another fails, and the target fails if any run did. A run
# listed in tests/bench_lanes/misses.txt must fail exactly as listed.
LANES_BENCH_DIR ?= build/bench_lanes5
LANES_BENCH_RUNS ?= "+test=workload +seed=21" "+test=stalls +seed=22" "+test=handoff +seed=23" "+test=handoff +seed=30" "+test=lane_rate +seed=4" "+test=write_stream +seed=9" "+test=status_reads +seed=1" \
  "+test=write_stream +seed=5" "+test=write_stream +seed=38" "+test=write_stream +seed=2 +round_trip=19"
LANES4_BENCH_DIR ?= build/bench_lanes4
LANES4_BENCH_RUNS ?= "+test=write_stream +seed=19" "+test=status_reads +seed=3" "+test=write_stream +seed=2 +round_trip=19"
LANES3_BENCH_DIR ?= build/bench_lanes3
LANES3_BENCH_RUNS ?= "+test=write_stream +seed=10" "+test=status_reads +seed=9" "+test=write_stream +seed=2 +round_trip=19"

.PHONY: bench-lanes
bench-lanes:
	status=0; \
	python3 tests/bench_lanes/run.py --lanes 5 --out $(LANES_BENCH_DIR) --threads $(THREADS) $(LANES_BENCH_RUNS) || status=1; \
	python3 tests/bench_lanes/run.py --lanes 4 --out $(LANES4_BENCH_DIR) --threads $(THREADS) $(LANES4_BENCH_RUNS) || status=1; \
	python3 tests/bench_lanes/run.py --lanes 3 --out $(LANES3_BENCH_DIR) --threads $(THREADS) $(LANES3_BENCH_RUNS) || status=1; \
	exit $$status
