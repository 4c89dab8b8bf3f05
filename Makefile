BLOCK ?= mrg
THREADS ?= 8
BUILD_DIR ?= build/$(BLOCK)
NETLIST ?= $(BUILD_DIR)/synth/$(BLOCK).v
SDC ?= flow/$(BLOCK)/func.sdc
IMAGE ?= runs/$(BLOCK)_place.png
SKIP_REPAIR ?= 0
# A number ends the detailed router after that many passes (0 is one); empty, it runs until clean.
# The routing stage runs until clean, so that its block can also be finished without the ECO
# stage (ECO = 0).
ROUTE_ITERATIONS ?=
ECO_ROUTE_ITERATIONS ?=
# The routed block is finished as the router left it, since setup and hold are repaired on the
# global router's parasitics before detailed routing (run 19). ECO = 1 puts the ECO stage in
# between, whose route draws every signal wire again (3 h 47 min on run 15): with the untouched
# wires kept, its route did not converge on run 14 (runs/r14-hold-before-route.rst).
ECO ?= 0
FINISH_FROM := $(if $(filter 0,$(ECO)),4_route,4_2_eco)

export BLOCK THREADS BUILD_DIR NETLIST SDC IMAGE SKIP_REPAIR ROUTE_ITERATIONS ECO_ROUTE_ITERATIONS FINISH_FROM

# save_image draws without a display
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR ?= /tmp/runtime-$(shell id -u)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs

.PHONY: congestion synth floorplan place cts route final gds views handoff eco signoff signoff-run signoff-checks signoff-floorplan ci-flow ci ci-signoff ci-early ci-floorplan FORCE

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/1_floorplan.odb
place: $(BUILD_DIR)/2_place.odb
cts: $(BUILD_DIR)/3_cts.odb
route: $(BUILD_DIR)/4_route.odb
eco: $(BUILD_DIR)/4_2_eco.odb
final: $(BUILD_DIR)/final/$(BLOCK).odb
gds: $(BUILD_DIR)/final/$(BLOCK).gds
views: $(addprefix $(BUILD_DIR)/views/,$(BLOCK)_ss.lib $(BLOCK)_ff.lib $(BLOCK).lef $(BLOCK).v $(BLOCK)_lvs.v)
ci-flow: place

# Runs every step even after one has failed, and counts them
define run_steps
@passed=0; failed=0; \
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step; then \
    passed=$$((passed + 1)); echo "PASS $$step"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$step"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# STAGE KEYS
# A stage runs again when the hash of its inputs changes, whatever the files' dates. Each key
# file is rewritten only when its content differs, so make's date check follows the content.
SYNTH_INPUTS = flow/synth.tcl design.json $(sort $(wildcard rtl/*.sv rtl/*.svh))
FLOORPLAN_INPUTS = $(NETLIST) flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/floorplan.tcl \
  flow/$(BLOCK)/floorplan.tcl flow/pdn.tcl $(wildcard flow/scan_swap.tcl)
GLOBAL_INPUTS = $(BUILD_DIR)/1_floorplan.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/place.tcl \
  $(SDC) $(wildcard flow/scan_stitch.tcl)
PLACE_INPUTS = $(BUILD_DIR)/2_1_global.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/place.tcl $(SDC)
CTS_INPUTS = $(BUILD_DIR)/2_place.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/cts.tcl \
  flow/$(BLOCK)/clock.tcl flow/$(BLOCK)/clock_balance.tcl flow/clock_report.tcl flow/reports.tcl flow/scan_restitch.tcl $(SDC)
GLOBAL_ROUTE_INPUTS = $(BUILD_DIR)/3_cts.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/route.tcl flow/reports.tcl \
  flow/$(BLOCK)/clock_balance.tcl flow/clock_report.tcl $(SDC)
ROUTE_REPAIR_INPUTS = $(BUILD_DIR)/4_1_balance.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/route.tcl flow/$(BLOCK)/gate_skew.tcl \
  flow/reports.tcl $(SDC)
ROUTE_INPUTS = $(BUILD_DIR)/4_1_global_route.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/route.tcl
ECO_INPUTS = $(BUILD_DIR)/4_route.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/eco.tcl flow/$(BLOCK)/eco.tcl flow/$(BLOCK)/gate_skew.tcl \
  flow/reports.tcl flow/clock_report.tcl $(SDC)
ECO_ROUTE_INPUTS = $(BUILD_DIR)/4_2_eco_edit.odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/eco.tcl
FINAL_INPUTS = $(BUILD_DIR)/$(FINISH_FROM).odb flow/setup.tcl flow/$(BLOCK)/setup.tcl flow/finish.tcl \
  flow/clock_report.tcl flow/reports.tcl $(SDC)

# The temporary file carries the shell's process number, since the sign-off steps run side by side
# and each checks every key.
define write_key
@mkdir -p $(@D)
@{ sha256sum $(1); echo "THREADS=$(THREADS)"; $(if $(2),echo "$(2)";) } > $@.new.$$$$; \
if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

$(BUILD_DIR)/synth.key: $(SYNTH_INPUTS) FORCE
	$(call write_key,$(SYNTH_INPUTS))

$(BUILD_DIR)/1_floorplan.key: $(FLOORPLAN_INPUTS) FORCE
	$(call write_key,$(FLOORPLAN_INPUTS))

$(BUILD_DIR)/2_1_global.key: $(GLOBAL_INPUTS) FORCE
	$(call write_key,$(GLOBAL_INPUTS))

$(BUILD_DIR)/2_place.key: $(PLACE_INPUTS) FORCE
	$(call write_key,$(PLACE_INPUTS))

$(BUILD_DIR)/3_cts.key: $(CTS_INPUTS) FORCE
	$(call write_key,$(CTS_INPUTS),SKIP_REPAIR=$(SKIP_REPAIR))

$(BUILD_DIR)/4_1_balance.key: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call write_key,$(GLOBAL_ROUTE_INPUTS))

$(BUILD_DIR)/4_1_global_route.key: $(ROUTE_REPAIR_INPUTS) FORCE
	$(call write_key,$(ROUTE_REPAIR_INPUTS),SKIP_REPAIR=$(SKIP_REPAIR))

$(BUILD_DIR)/4_route.key: $(ROUTE_INPUTS) FORCE
	$(call write_key,$(ROUTE_INPUTS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS))

$(BUILD_DIR)/4_2_eco_edit.key: $(ECO_INPUTS) FORCE
	$(call write_key,$(ECO_INPUTS))

$(BUILD_DIR)/4_2_eco.key: $(ECO_ROUTE_INPUTS) FORCE
	$(call write_key,$(ECO_ROUTE_INPUTS),ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS))

$(BUILD_DIR)/final.key: $(FINAL_INPUTS) FORCE
	$(call write_key,$(FINAL_INPUTS))

# STAGES
$(BUILD_DIR)/synth/$(BLOCK).v: $(BUILD_DIR)/synth.key
	@mkdir -p $(LOGS)
	TMPDIR=/tmp yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log

$(BUILD_DIR)/1_floorplan.odb: $(BUILD_DIR)/1_floorplan.key
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/1_floorplan.log

$(BUILD_DIR)/2_1_global.odb: $(BUILD_DIR)/2_1_global.key
	@mkdir -p $(LOGS)
	PLACE_STEP=global $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/2_1_global.log

$(BUILD_DIR)/2_place.odb: $(BUILD_DIR)/2_place.key
	@mkdir -p $(LOGS) $(dir $(IMAGE))
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/2_place.log

$(BUILD_DIR)/3_cts.odb: $(BUILD_DIR)/3_cts.key
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/3_cts.log

# The repair on the router's parasitics runs in a session of its own: in the balance's session,
# after its incremental routes, repair_design stopped with EST-0104 (inconsistent parasitics
# state) on run 19.
$(BUILD_DIR)/4_1_balance.odb: $(BUILD_DIR)/4_1_balance.key
	@mkdir -p $(LOGS)
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/4_1_balance.log

$(BUILD_DIR)/4_1_global_route.odb: $(BUILD_DIR)/4_1_global_route.key
	@mkdir -p $(LOGS)
	ROUTE_STEP=repair $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/4_1_global_route.log

$(BUILD_DIR)/4_route.odb: $(BUILD_DIR)/4_route.key
	@mkdir -p $(LOGS)
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/4_route.log

# Timing repair on the routed block with its extracted parasitics, then its detailed route in a
# session of its own (on run 11, in one session, its router was killed for memory: 44 GB on 12
# threads, a fifth of the way). Finishing reads the ECO stage's database unless ECO = 0.
$(BUILD_DIR)/4_2_eco_edit.odb: $(BUILD_DIR)/4_2_eco_edit.key
	@mkdir -p $(LOGS)
	ECO_STEP=edit $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/4_2_eco_edit.log

$(BUILD_DIR)/4_2_eco.odb: $(BUILD_DIR)/4_2_eco.key
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	ECO_STEP=route $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/4_2_eco.log

$(BUILD_DIR)/final/$(BLOCK).odb: $(BUILD_DIR)/final.key
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/5_final.log

$(BUILD_DIR)/final/$(BLOCK).spef: $(BUILD_DIR)/final/$(BLOCK).odb ;

# GDS
# The layer file's LEF paths count from the DEF's folder. The SRAMs have no layout in the kit,
# so their cells stay empty in the stream.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BUILD_DIR)/final/klayout.lyt: $(BUILD_DIR)/final/$(BLOCK).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(BUILD_DIR)/final

$(BUILD_DIR)/final/$(BLOCK).gds: $(BUILD_DIR)/final/$(BLOCK).odb $(BUILD_DIR)/final/klayout.lyt
	@mkdir -p $(LOGS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD_DIR)/final/$(BLOCK).def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/final/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/5_gds.log

# CONGESTION PICTURE
# The global router's congestion on a placed database, drawn at 0.5 um a pixel and reduced to a
# small picture for runs/: make congestion CONGESTION_DATABASE=build/mrg/2_place.odb
# CONGESTION_IMAGE=runs/NAME.png
CONGESTION_DATABASE ?= $(BUILD_DIR)/2_place.odb
CONGESTION_IMAGE ?= runs/$(BLOCK)_congestion.png
congestion:
	@mkdir -p $(LOGS)
	CONGESTION_DATABASE=$(CONGESTION_DATABASE) CONGESTION_IMAGE=$(BUILD_DIR)/congestion.png \
	  $(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/congestion.log
	convert $(BUILD_DIR)/congestion.png -resize 60% -colors 64 $(CONGESTION_IMAGE)

# HAND-OFF VIEWS
VIEW_DIR := $(BUILD_DIR)/views

# The timing views take the functional constraints without the input driving cell, which the
# model would otherwise count into every arc from the clock port.
$(VIEW_DIR)/$(BLOCK).sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEW_DIR)/$(BLOCK)_%.lib: $(BUILD_DIR)/final/$(BLOCK).odb $(VIEW_DIR)/$(BLOCK).sdc flow/views.tcl
	@mkdir -p $(LOGS)
	VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views_$*.log

$(VIEW_DIR)/$(BLOCK).lef $(VIEW_DIR)/$(BLOCK).v $(VIEW_DIR)/$(BLOCK)_lvs.v &: $(BUILD_DIR)/final/$(BLOCK).odb flow/abstract.tcl
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

# The views handed to chip integration, in one folder. The kit has one RC set, so both corners
# share the one extracted SPEF.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_LAYOUT := $(BLOCK).gds $(BLOCK).spef
HANDOFF_VIEWS := $(BLOCK).lef $(BLOCK).v $(BLOCK)_lvs.v $(BLOCK)_ss.lib $(BLOCK)_ff.lib
HANDOFF_MODES := func.sdc shift.sdc
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_MODES))

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LAYOUT)): $(HANDOFF_DIR)/%: $(BUILD_DIR)/final/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)): $(HANDOFF_DIR)/%: $(VIEW_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_MODES)): $(HANDOFF_DIR)/%: flow/$(BLOCK)/%
	@mkdir -p $(@D)
	cp $< $@

handoff: $(HANDOFF_FILES)
	$(MAKE) --no-print-directory check-handoff

# CI
ci-signoff:
	signoff run signoff/$(BLOCK).toml --only lock,design,bench,coverage,mutants --out build/ci/so

# These two read the placed database that ci-flow left, and never place it again.
ci-early:
	signoff run signoff/$(BLOCK).toml --early $(BUILD_DIR)/2_place.odb --out build/ci/early

ci-floorplan:
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

CI_STEPS := ci-signoff bench-lanes ci-flow ci-early ci-floorplan

ci:
	$(call run_steps,$(CI_STEPS))

# SIGN-OFF
# The whole sign-off of the finished block in both modes and at every corner, then the project's
# own scripts on the final netlist and the routed database. Each step runs even after another
# has failed, so that one run lists every miss.
# The run's figures go to runs/signoff.csv, against which the next run's record check compares.
signoff-run: gds views
	signoff run signoff/$(BLOCK).toml --record --out build/signoff/$(BLOCK)

signoff-checks: final
	$(MAKE) --no-print-directory -k checks CHECK_NETLIST=$(BUILD_DIR)/final/$(BLOCK).v

signoff-floorplan: final
	CHECK_DATABASE=$(BUILD_DIR)/final/$(BLOCK).odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan_final.log

SIGNOFF_STEPS := signoff-run signoff-checks signoff-floorplan

# The layout is built first, then the GDS and both views side by side; the three steps then read them together,
# each with its log in $(LOGS), and a step that fails does not stop the others.
define run_steps_together
@rm -f $(foreach step,$(1),$(LOGS)/$(step).rc); \
for step in $(1); do \
  { $(MAKE) --no-print-directory $$step > $(LOGS)/$$step.log 2>&1; echo $$? > $(LOGS)/$$step.rc; } & \
done; wait; \
passed=0; failed=0; \
for step in $(1); do \
  if [ "$$(cat $(LOGS)/$$step.rc 2>/dev/null)" = 0 ]; then \
    passed=$$((passed + 1)); echo "PASS $$step"; \
  else \
    failed=$$((failed + 1)); echo "FAIL $$step (log $(LOGS)/$$step.log)"; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

signoff:
	@mkdir -p $(LOGS)
	$(MAKE) --no-print-directory -j3 gds views
	$(call run_steps_together,$(SIGNOFF_STEPS))

# PROJECT CHECKS
include tests/checks.mk
