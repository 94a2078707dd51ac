LEVEL ?= dpd_lane
BUILD ?= build/$(LEVEL)
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# SOURCES
RTL_COMMON := $(sort $(wildcard rtl/common/*.sv))
RTL_LANE := $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
ifeq ($(LEVEL),dpd_top)
RTL ?= $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP)
else
RTL ?= $(RTL_COMMON) $(RTL_LANE)
endif
SDC ?= constraints/$(LEVEL).flow.sdc
LANE_VIEWS := build/dpd_lane/views
TOOL_ENV = LEVEL=$(LEVEL) BUILD=$(BUILD) SDC=$(SDC) RTL="$(RTL)" LANE_VIEWS=$(LANE_VIEWS)

COMMON := flow/config.tcl flow/load.tcl $(SDC)
ifeq ($(LEVEL),dpd_top)
COMMON += $(wildcard $(LANE_VIEWS)/dpd_lane.lef $(LANE_VIEWS)/dpd_lane_*.lib)
endif

STAMP := scripts/stamp.sh
define openroad_stage
	env $(TOOL_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { tail -40 $(BUILD)/$(1).log; exit 1; }
endef

.PHONY: all synth floorplan global_place place cts route eco closure taps final views lane top ci ci-flow signoff signoff-runs FORCE
.DELETE_ON_ERROR:

all: lane top

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
taps: $(BUILD)/taps.odb
closure: $(BUILD)/closure.odb
final: $(BUILD)/final.gds
views: $(BUILD)/views/done

lane:
	$(MAKE) LEVEL=dpd_lane views

top: lane
	$(MAKE) LEVEL=dpd_top views

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one fails, and the last line counts them.
# The groups run side by side, and the steps of a group one after another, since the flow's checks read the
# database that ci-flow makes. Each step's output is printed whole, in the order of CI_STEPS, once all have ended.
CI_OUT := build/ci
CI_STEPS := lane-bench top-bench random-start random-start-bad flow lane-early top-early floorplan floorplan-bad model
CI_GROUPS := lane-bench top-bench "flow lane-early floorplan floorplan-bad" top-early "random-start random-start-bad model"

ci:
	@mkdir -p $(CI_OUT)/steps; rm -f $(CI_OUT)/steps/*; \
	for group in $(CI_GROUPS); do \
	  ( for step in $$group; do \
	      if $(MAKE) --no-print-directory ci-$$step > $(CI_OUT)/steps/$$step.log 2>&1; \
	      then echo passed > $(CI_OUT)/steps/$$step.status; else echo failed > $(CI_OUT)/steps/$$step.status; fi; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci-$$step"; \
	  cat $(CI_OUT)/steps/$$step.log 2>/dev/null || echo "no log"; \
	  if [ "$$(cat $(CI_OUT)/steps/$$step.status 2>/dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci-$$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane-bench:
	signoff run signoff/dpd_lane.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI_OUT)/lane_bench
ci-top-bench:
	signoff run signoff/dpd_top.toml --only lock,design,bench,mutants,coverage -j 8 --out $(CI_OUT)/top_bench

# The lane through global placement, then the flow checks on that database.
ci-flow:
	$(MAKE) LEVEL=dpd_lane global_place
	env $(TOOL_ENV) $(OPENROAD) -no_init -exit flow/ci_check.tcl > build/dpd_lane/ci_check.log 2>&1; \
	  status=$$?; cat build/dpd_lane/ci_check.log; exit $$status
ci-lane-early:
	signoff run signoff/dpd_lane.toml --early build/dpd_lane/global_place.odb -j 4 --out $(CI_OUT)/lane_early
ci-top-early:
	$(MAKE) LEVEL=dpd_top synth
	signoff run signoff/dpd_top.toml --early build/dpd_top/synth.v -j 4 --out $(CI_OUT)/top_early
ci-floorplan:
	scripts/check_floorplan.py dpd_lane build/dpd_lane/global_place.odb
ci-floorplan-bad:
	tests/cases/floorplan_bad/damage.py build/dpd_lane/global_place.odb
ci-model:
	python3 -m pytest -q model
# Register reset values from random start states at the RTL; the old clock gate must make it fail.
ci-random-start:
	tests/random_start/run.sh
# A failure to build is no pass here: only seeds that fail count.
ci-random-start-bad:
	mkdir -p build/random_start_bad
	env BUILD=build/random_start_bad CLOCK_GATE_RTL=tests/cases/random_start_bad/clock_gate.sv \
	  tests/random_start/run.sh 1 2 3 > build/random_start_bad/run.log 2>&1; cat build/random_start_bad/run.log; \
	  grep -q '^RANDOM START FAIL: seeds' build/random_start_bad/run.log

# SIGN-OFF
signoff:
	$(MAKE) lane top
	$(MAKE) signoff-runs

# Both levels and the project's own checks run even when one fails.
signoff-runs:
	@status=0; \
	signoff run signoff/dpd_lane.toml -j 8 --out build/signoff/dpd_lane || status=1; \
	signoff run signoff/dpd_top.toml -j 8 --out build/signoff/dpd_top || status=1; \
	$(MAKE) --no-print-directory check-own || status=1; \
	exit $$status

include signoff/scripts/checks.mk

# STAGES
$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) flow/config.tcl flow/synth.tcl flow/abc.script
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	env $(TOOL_ENV) $(YOSYS) -c flow/synth.tcl -q -l $(BUILD)/synth.log

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $< $(COMMON) flow/tracks.tcl flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call openroad_stage,floorplan)

$(BUILD)/global_place.stamp: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl
# A global placement that diverges runs once more with a smaller step (GPL_MAX_PHI); its log is kept aside.
GLOBAL_PLACE = env $(TOOL_ENV) $(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/global_place.tcl \
  > $(BUILD)/global_place.log 2>&1
$(BUILD)/global_place.odb: $(BUILD)/global_place.stamp
	rm -f $(BUILD)/global_place_diverged.log
	$(call GLOBAL_PLACE,) || { grep -q GPL-0307 $(BUILD)/global_place.log \
	  && mv $(BUILD)/global_place.log $(BUILD)/global_place_diverged.log && $(call GLOBAL_PLACE,GPL_MAX_PHI=1.02); } \
	  || { tail -40 $(BUILD)/global_place.log; exit 1; }

$(BUILD)/place.stamp: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/place.tcl
$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call openroad_stage,place)

# A level with its own clock-tree script uses it in place of the shared one.
CTS_SCRIPT := $(firstword $(wildcard flow/$(LEVEL)/cts.tcl) flow/cts.tcl)
$(BUILD)/cts.stamp: $(BUILD)/place.odb FORCE
	@$(STAMP) $@ $< $(COMMON) $(CTS_SCRIPT) $(wildcard flow/$(LEVEL)/clock_*.tcl)
$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	env $(TOOL_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(CTS_SCRIPT) > $(BUILD)/cts.log 2>&1 \
	  || { tail -40 $(BUILD)/cts.log; exit 1; }

# A level with its own routing script (the top) uses it; it sources the shared one.
ROUTE_SCRIPT := $(firstword $(wildcard flow/$(LEVEL)/route.tcl) flow/route.tcl)
$(BUILD)/route.stamp: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/tracks.tcl flow/route.tcl $(wildcard flow/$(LEVEL)/shadows.tcl) \
	  $(wildcard flow/$(LEVEL)/route.tcl flow/$(LEVEL)/lane_antennas.tcl)
$(BUILD)/route.odb: $(BUILD)/route.stamp
	env $(TOOL_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(ROUTE_SCRIPT) > $(BUILD)/route.log 2>&1 \
	  || { tail -40 $(BUILD)/route.log; exit 1; }

# Each level closes its last timing and electrical misses by ECO rounds on the routed database, each extracted
# afresh. A round that starts clean or no better than the one before ends them. At the top the first round is for
# hold and electrical misses, the second and third for setup as well, and the fourth for weak drivers on setup
# misses (flow/eco.tcl).
ECO_ROUNDS := 1 2 3
# The top's fourth round sizes or buffers weak drivers on setup misses, without repair_timing's setup repair.
ifeq ($(LEVEL),dpd_top)
ECO_ROUNDS := 1 2 3 4
endif
$(BUILD)/eco.stamp: $(BUILD)/route.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/eco.tcl flow/eco_procs.tcl $(wildcard flow/$(LEVEL)/eco_*.tcl) \
	  "rounds $(ECO_ROUNDS)"
$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	rm -f $(BUILD)/eco_score $(BUILD)/eco_status
	for round in $(ECO_ROUNDS); do \
	  for step in extract repair; do \
	    env $(TOOL_ENV) ECO_ROUND=$$round ECO_STEP=$$step QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/eco.tcl \
	      > $(BUILD)/eco_$${round}_$$step.log 2>&1 || { tail -40 $(BUILD)/eco_$${round}_$$step.log; exit 1; }; \
	  done; \
	  grep -q '^again' $(BUILD)/eco_status || break; \
	done
	cat $(BUILD)/eco_status

# LANE TAPS (the top)
# Takes out the lanes' core_clk tap pads that widen the domain's span, and sets each lane's dac_clk pad and DAC port
# buffers between DAC setup in func and hold in shift (flow/dpd_top/lane_taps.tcl, runs/top_lane_taps.rst). The
# second pass judges the DAC cells again on the first pass's routed and extracted wires. The top's final stage
# reads its database.
$(BUILD)/taps.stamp: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/dpd_top/lane_taps.tcl flow/dpd_top/clock_lane_latency.tcl flow/eco_procs.tcl
$(BUILD)/taps.odb: $(BUILD)/taps.stamp
	for step in extract_1 route_1 extract_2 route_2; do \
	  env $(TOOL_ENV) TAPS_STEP=$${step%_*} TAPS_PASS=$${step#*_} QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	    flow/dpd_top/lane_taps.tcl > $(BUILD)/taps_$$step.log 2>&1 || { tail -40 $(BUILD)/taps_$$step.log; exit 1; }; \
	done
	cat $(BUILD)/taps.rpt

# CLOSURE
# Last rounds with no clock branch moved. The lane's one round, on its kept ECO database, is for clock pin slew,
# weak drivers and hold (flow/dpd_lane/closure.tcl). The top's up to three rounds, on the lane taps' database, are
# for buffers in series, weak drivers, setup, hold and the electrical limits, each on the routed and extracted wires
# of the one before; a round whose input is clean ends them (flow/dpd_top/closure.tcl). The final stage reads
# closure.odb.
ifeq ($(LEVEL),dpd_top)
$(BUILD)/closure.stamp: $(BUILD)/taps.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/eco_procs.tcl flow/dpd_top/closure.tcl "rounds 1 2 3"
$(BUILD)/closure.odb: $(BUILD)/closure.stamp
	rm -f $(BUILD)/closure_status
	for round in 1 2 3; do \
	  for step in extract repair; do \
	    env $(TOOL_ENV) CLOSURE_ROUND=$$round CLOSURE_STEP=$$step QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit \
	      flow/dpd_top/closure.tcl > $(BUILD)/closure_$${round}_$$step.log 2>&1 \
	      || { tail -40 $(BUILD)/closure_$${round}_$$step.log; exit 1; }; \
	  done; \
	  grep -q '^again' $(BUILD)/closure_status || break; \
	done
	grep -h -A3 '^closure round\|^after' $(BUILD)/closure_*.rpt
	cat $(BUILD)/closure_status
else
$(BUILD)/closure.stamp: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON) flow/eco_procs.tcl flow/dpd_lane/closure.tcl
$(BUILD)/closure.odb: $(BUILD)/closure.stamp
	for step in extract repair; do \
	  env $(TOOL_ENV) CLOSURE_STEP=$$step QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/dpd_lane/closure.tcl \
	    > $(BUILD)/closure_$$step.log 2>&1 || { tail -40 $(BUILD)/closure_$$step.log; exit 1; }; \
	done
	cat $(BUILD)/closure.rpt | grep -v '^ *[-0-9]\|^$$' | head -40
endif

ROUTED := $(BUILD)/closure.odb
$(BUILD)/final.stamp: $(ROUTED) FORCE
	@$(STAMP) $@ $< $(COMMON) flow/final.tcl scripts/def2gds.py
$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(call openroad_stage,final)
	env $(TOOL_ENV) $(KLAYOUT) -zz -r scripts/def2gds.py -rd build=$(BUILD) -rd design=$(LEVEL) > $(BUILD)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/gds.log; exit 1; }

$(BUILD)/views.stamp: $(BUILD)/final.gds FORCE
	@$(STAMP) $@ $< $(BUILD)/final.odb $(COMMON) constraints/$(LEVEL).views.sdc flow/views.tcl flow/timing_model.tcl
$(BUILD)/views/done: $(BUILD)/views.stamp
	mkdir -p $(BUILD)/views
	$(call openroad_stage,views)
	for corner in slow typ fast; do \
	  env $(TOOL_ENV) CORNER=$$corner $(OPENROAD) -no_init -exit flow/timing_model.tcl > $(BUILD)/timing_model_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/timing_model_$$corner.log; exit 1; }; \
	done
	cp $(BUILD)/final.gds $(BUILD)/views/$(LEVEL).gds
	touch $@

FORCE:
