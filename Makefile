LEVEL ?= mrc_asap7
LEVELS = mrc_asap7 mrc_ihp
THREADS ?= 4
DESIGN ?= designs/$(LEVEL).json
SIGNOFF_CONFIG ?= signoff/$(LEVEL).toml
# Extra flags for signoff run in make signoff, such as --record after a change that moves the figures.
SIGNOFF_FLAGS ?=
OUT ?= build/$(LEVEL)
EARLY_OUT ?= build/signoff-early/$(LEVEL)
export FLOW_HOME ?= /opt/orfs/flow

include flow/$(LEVEL).mk

export THREADS
export PYTHONDONTWRITEBYTECODE = 1
export REPORTS = $(OUT)/reports
LOGS = $(OUT)/logs
STAMPS = $(OUT)/stamps
export SDC = sdc/$(LEVEL).sdc

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: ci-drive-steps ci-drive-steps-level FORCE router-check session signoff signoff-level $(LEVELS:%=signoff-build-%) synth floorplan scan gpl resize dpl place stitch cts grt route eco final early check image unit ci ci-model ci-flow ci-mrc_asap7 ci-mrc_ihp ci-level clean-level \
  $(LEVELS:%=ci-function-%) $(LEVELS:%=ci-xcheck-%)

# DESIGN FILE
design_field = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(DESIGN))
export TOP := $(call design_field,d["top"])
export RTL_FILES := $(call design_field," ".join(d["files"]))
export RTL_INCLUDES := $(call design_field," ".join(d.get("inc", [])))
export RTL_DEFINES := $(call design_field," ".join(f"{k}={v}" for k, v in d.get("defines", {}).items()))
export CLOCK_PERIOD_NS := $(call design_field,d["clocks"][0]["period_ns"])

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PYTHON = openroad -no_init -no_splash -exit -python

# The stamp is rewritten only when the hash of its prerequisites and the listed settings changes,
# so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; echo '$(foreach v,$(1),$(v)=$($(v)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# Runs one stage into its own log and records its wall time.
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(LEVEL): $(notdir $(basename $@))"
	@start=$$(date +%s); \
	if ! INPUT=$(2) OUTPUT=$@ $(1) > $(LOGS)/$(notdir $(basename $@)).log 2>&1; then \
	  tail -n 30 $(LOGS)/$(notdir $(basename $@)).log; exit 1; fi; \
	echo "$(notdir $(basename $@)) $$(( $$(date +%s) - start ))" >> $(REPORTS)/run_times.txt
endef

define vt_mix
	$(if $(VT_SUFFIXES),$(ODB_PYTHON) scripts/vt_mix.py $(1) $(REPORTS)/vt_mix.txt > /dev/null)
endef

# SYNTHESIS
SYNTH_VARS = TOP RTL_FILES RTL_INCLUDES RTL_DEFINES CLOCK_PERIOD_NS SYNTH_LIBS SYNTH_DONT_USE ABC_SCRIPT SYNTH_DRIVER_CELL SYNTH_LOAD \
  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUFFER_CELL_AND_PORTS BUFFER_CELLS TIE_CELLS

$(STAMPS)/1_synth: FORCE $(RTL_FILES) flow/synth.tcl scripts/cell_counts.py scripts/liberty.py
	$(call stamp,$(SYNTH_VARS))

$(OUT)/1_synth.v: $(STAMPS)/1_synth
	@rm -f $(REPORTS)/run_times.txt $(REPORTS)/vt_mix.txt
	$(call run_stage,yosys -c flow/synth.tcl)
	python3 scripts/cell_counts.py $(REPORTS)/synth_hierarchy.json > $(REPORTS)/cells_by_unit.txt
	$(call vt_mix,$@)

synth: $(OUT)/1_synth.v

# FLOORPLAN
FLOORPLAN_VARS = TECH_LEF CELL_LEFS SLOW_LIBS FAST_LIBS PLACE_SITE CORE_UTILIZATION DIE_ASPECT_RATIO DIE_SIZE AREA_GROWTH CORE_MARGIN \
  MAKE_TRACKS TAP_CELL TAP_DISTANCE SCAN_PAIRS DONT_USE_CELLS
PINS_VARS = PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
PDN_VARS = PDN_TCL PDN_STRAP_LAYERS PDN_PIN_LAYER

$(STAMPS)/2_1_floorplan: FORCE $(OUT)/1_synth.v $(SDC) flow/floorplan.tcl flow/load.tcl $(MAKE_TRACKS)
	$(call stamp,$(FLOORPLAN_VARS))

$(OUT)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,$(OUT)/1_synth.v)

$(STAMPS)/2_2_pins: FORCE $(OUT)/2_1_floorplan.odb scripts/place_pins.py scripts/interface.py doc/interface.rst
	$(call stamp,$(PINS_VARS))

$(OUT)/2_2_pins.odb: $(STAMPS)/2_2_pins
	$(call run_stage,$(ODB_PYTHON) scripts/place_pins.py,$(OUT)/2_1_floorplan.odb)

$(STAMPS)/2_floorplan: FORCE $(OUT)/2_2_pins.odb flow/pdn.tcl flow/check_supply.tcl $(PDN_TCL)
	$(call stamp,$(PDN_VARS))

$(OUT)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,$(OUT)/2_2_pins.odb)
	$(call vt_mix,$@)

floorplan: $(OUT)/2_floorplan.odb

# SCAN
SCAN_VARS = SCAN_PAIRS SCAN_ENABLE_PIN SCAN_DATA_PIN TIELO_CELL_AND_PORT

$(STAMPS)/3_1_scan: FORCE $(OUT)/2_floorplan.odb scripts/scan_swap.py scripts/liberty.py
	$(call stamp,$(SCAN_VARS))

$(OUT)/3_1_scan.odb: $(STAMPS)/3_1_scan
	$(call run_stage,$(ODB_PYTHON) scripts/scan_swap.py,$(OUT)/2_floorplan.odb)
	$(call vt_mix,$@)

scan: $(OUT)/3_1_scan.odb

# PLACEMENT
PLACE_VARS = SLOW_LIBS FAST_LIBS SET_RC_TCL DONT_USE_CELLS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GPL_VARS = $(PLACE_VARS) PLACE_DENSITY

$(STAMPS)/3_2_gpl: FORCE $(OUT)/3_1_scan.odb $(SDC) flow/global_place.tcl flow/load.tcl flow/check_supply.tcl
	$(call stamp,$(GPL_VARS))

$(OUT)/3_2_gpl.odb: $(STAMPS)/3_2_gpl
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,$(OUT)/3_1_scan.odb)
	$(call vt_mix,$@)

$(STAMPS)/3_3_resize: FORCE $(OUT)/3_2_gpl.odb $(SDC) flow/resize.tcl flow/load.tcl
	$(call stamp,$(PLACE_VARS))

$(OUT)/3_3_resize.odb: $(STAMPS)/3_3_resize
	$(call run_stage,$(OPENROAD) flow/resize.tcl,$(OUT)/3_2_gpl.odb)
	$(call vt_mix,$@)

$(STAMPS)/3_4_dpl: FORCE $(OUT)/3_3_resize.odb $(SDC) flow/detail_place.tcl flow/load.tcl flow/check_supply.tcl
	$(call stamp,$(PLACE_VARS))

$(OUT)/3_4_dpl.odb: $(STAMPS)/3_4_dpl
	$(call run_stage,$(OPENROAD) flow/detail_place.tcl,$(OUT)/3_3_resize.odb)
	$(call vt_mix,$@)

gpl: $(OUT)/3_2_gpl.odb
resize: $(OUT)/3_3_resize.odb
dpl: $(OUT)/3_4_dpl.odb
place: $(OUT)/3_4_dpl.odb $(REPORTS)/3_4_dpl.png

# SCAN STITCHING
STITCH_VARS = SCAN_PAIRS SCAN_DATA_PIN TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT MIN_BUFFER_CELL_AND_PORTS

$(STAMPS)/3_5_scan_stitch: FORCE $(OUT)/3_4_dpl.odb scripts/scan_stitch.py
	$(call stamp,$(STITCH_VARS))

$(OUT)/3_5_scan_stitch.odb: $(STAMPS)/3_5_scan_stitch
	$(call run_stage,$(ODB_PYTHON) scripts/scan_stitch.py,$(OUT)/3_4_dpl.odb)
	$(call vt_mix,$@)

stitch: $(OUT)/3_5_scan_stitch.odb

# CLOCK TREE
CTS_VARS = $(PLACE_VARS) CLOCK_FANOUT CTS_BUF_LIST CTS_ROOT_BUF CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_SINK_BUFFER CTS_DUMMY_LOADS CLOCK_GATE_CELL CLOCK_GATE_ENABLE SETUP_MARGIN HOLD_MARGIN \
  CTS_VT_RELEASE CTS_DONT_USE_CELLS

$(STAMPS)/4_cts: FORCE $(OUT)/3_5_scan_stitch.odb $(SDC) flow/cts.tcl flow/load.tcl flow/timing_report.tcl flow/rebuffer_chains.tcl flow/clock_fanout.tcl flow/check_supply.tcl \
  scripts/clock_report.tcl
	$(call stamp,$(CTS_VARS))

$(OUT)/4_cts.odb: $(STAMPS)/4_cts
	$(call run_stage,$(OPENROAD) flow/cts.tcl,$(OUT)/3_5_scan_stitch.odb)
	$(call vt_mix,$@)

cts: $(OUT)/4_cts.odb

# GLOBAL ROUTE
GRT_VARS = $(PLACE_VARS) FASTROUTE_TCL GRT_LAYER_ADJUSTMENTS ANTENNA_DIODE GRT_SETUP_MARGIN GRT_SKIP_BUFFERING GRT_CAP_MARGIN HOLD_MARGIN

$(STAMPS)/5_1_grt: FORCE $(OUT)/4_cts.odb $(SDC) flow/global_route.tcl flow/load.tcl flow/timing_report.tcl $(FASTROUTE_TCL)
	$(call stamp,$(GRT_VARS))

# The router's last overflow table must be in the report, or the stage fails.
$(OUT)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,$(OUT)/4_cts.odb)
	grep -q "Final congestion report" $(REPORTS)/5_1_grt_congestion.txt
	$(call vt_mix,$@)

grt: $(OUT)/5_1_grt.odb

# DETAILED ROUTE
ROUTE_VARS = $(PLACE_VARS) DROUTE_END_ITER ANTENNA_DIODE FILL_CELLS

$(STAMPS)/5_2_route: FORCE $(OUT)/5_1_grt.odb flow/detail_route.tcl flow/load.tcl flow/check_supply.tcl
	$(call stamp,$(ROUTE_VARS))

$(OUT)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call run_stage,$(OPENROAD) flow/detail_route.tcl,$(OUT)/5_1_grt.odb)

route: $(OUT)/5_2_route.odb

# ECO ON THE ROUTED DATABASE
$(STAMPS)/5_2_route_rc: FORCE $(OUT)/5_2_route.odb flow/extract.tcl flow/load.tcl
	$(call stamp,RCX_RULES ECO_SLOW_CAP_SCALE)

$(OUT)/5_2_route_rc.spef: $(STAMPS)/5_2_route_rc
	$(call run_stage,$(OPENROAD) flow/extract.tcl,$(OUT)/5_2_route.odb)

ECO_VARS = $(ROUTE_VARS) ECO_SETUP_MARGIN ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_SLOW_CAP_SCALE CLOCK_FANOUT CTS_BUF_LIST HOLD_MARGIN CTS_VT_RELEASE CTS_DONT_USE_CELLS

$(STAMPS)/5_3_eco: FORCE $(OUT)/5_2_route.odb $(OUT)/5_2_route_rc.spef $(SDC) flow/eco.tcl flow/eco_retry.sh flow/load.tcl \
  flow/timing_report.tcl flow/parasitics.tcl flow/check_supply.tcl flow/clock_fanout.tcl
	$(call stamp,$(ECO_VARS))

$(OUT)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call run_stage,SPEF=$(OUT)/5_2_route_rc.spef SLOW_SPEF=$(OUT)/5_2_route_rc_slow.spef ECO_ACCESS_PINS=$(REPORTS)/5_3_eco_access_pins.txt \
	  flow/eco_retry.sh $(OPENROAD) flow/eco.tcl,$(OUT)/5_2_route.odb)
	$(call vt_mix,$@)

eco: $(OUT)/5_3_eco.odb

# FINISH
FINAL_VARS = $(PLACE_VARS) PHYSICAL_CELLS RCX_RULES CLOCK_GATE_CELL CLOCK_GATE_ENABLE
GDS_VARS = TECH_LEF CELL_LEFS KLAYOUT_TECH KLAYOUT_MAP CELL_GDS

# Streams a stage's DEF to GDS with the kit's cell layouts.
define stream_gds
	@echo "$(LEVEL): $(1)_gds"
	DEF=$(OUT)/$(1).def TOP=$(TOP) TECH=$(KLAYOUT_TECH) MAP=$(KLAYOUT_MAP) LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	  GDS="$(CELL_GDS)" OUTPUT=$@ klayout -zz -r scripts/def2gds.py > $(LOGS)/$(1)_gds.log 2>&1 \
	  || { tail -n 20 $(LOGS)/$(1)_gds.log; exit 1; }
endef

$(STAMPS)/6_final: FORCE $(OUT)/5_3_eco.odb $(SDC) flow/final.tcl flow/load.tcl flow/timing_report.tcl flow/parasitics.tcl \
  scripts/clock_report.tcl
	$(call stamp,$(FINAL_VARS))

$(OUT)/6_final.odb: $(STAMPS)/6_final
	$(call run_stage,$(OPENROAD) flow/final.tcl,$(OUT)/5_3_eco.odb)
	$(call vt_mix,$@)

$(STAMPS)/6_final_gds: FORCE $(OUT)/6_final.odb scripts/def2gds.py
	$(call stamp,$(GDS_VARS))

$(OUT)/6_final.gds: $(STAMPS)/6_final_gds
	$(call stream_gds,6_final)

$(REPORTS)/6_final.png: $(OUT)/6_final.odb scripts/layout_image.py
	DEF=$(OUT)/6_final.def OUTPUT=$@ LEFS="$(TECH_LEF) $(CELL_LEFS)" klayout -zz -r scripts/layout_image.py \
	  > $(LOGS)/layout_image_final.log 2>&1

$(REPORTS)/6_final_area.txt: $(OUT)/6_final.odb scripts/area_breakdown.py
	$(ODB_PYTHON) scripts/area_breakdown.py $< > $@

final: $(OUT)/6_final.gds $(REPORTS)/6_final.png $(REPORTS)/6_final_area.txt

# CHECKS AND PICTURE
CHECK_DB ?= $(OUT)/3_2_gpl.odb

check:
	$(ODB_PYTHON) scripts/check_targets.py $(LEVEL) $(CHECK_DB)

early: $(OUT)/3_4_dpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT) -j $(THREADS)

image: $(REPORTS)/3_4_dpl.png

# ROUTER CHECK
# The router's own check on a routed database, each marker confirmed in a window of its own, then the
# die's markers measured on the GDS and judged by the kit's deck. The deck asks for 8 threads, so it
# is held to THREADS cores.
ROUTER_CHECK_DB ?= $(OUT)/6_final.odb
ROUTER_CHECK_GDS ?= $(OUT)/6_final.gds
ROUTER_CHECK_OUT ?= $(OUT)/router_check

router-check:
	@mkdir -p $(ROUTER_CHECK_OUT)
	INPUT=$(ROUTER_CHECK_DB) OUTPUT=$(ROUTER_CHECK_OUT)/markers.rpt $(OPENROAD) flow/router_check.tcl \
	  > $(ROUTER_CHECK_OUT)/check.log 2>&1 || { tail -n 20 $(ROUTER_CHECK_OUT)/check.log; exit 1; }
	python3 scripts/router_markers.py count --layers $(ROUTER_CHECK_OUT)/markers.die.rpt $(ROUTER_CHECK_OUT)/markers.rpt \
	  | tee $(ROUTER_CHECK_OUT)/counts.txt
	python3 scripts/router_markers.py windows $(ROUTER_CHECK_OUT)/markers.die.rpt > $(ROUTER_CHECK_OUT)/windows.txt
	@if [ ! -s $(ROUTER_CHECK_OUT)/windows.txt ]; then echo "no markers over the die, nothing for the deck"; exit 0; fi; \
	set -e; \
	GDS=$(ROUTER_CHECK_GDS) WINDOWS=$(ROUTER_CHECK_OUT)/windows.txt MEASURE=$(ROUTER_CHECK_OUT)/measure.tsv \
	  OUTPUT=$(ROUTER_CHECK_OUT)/windows.gds klayout -zz -r scripts/marker_windows.py; \
	taskset -c 0-$$(( $(THREADS) - 1 )) klayout -b -rd in_gds=$(ROUTER_CHECK_OUT)/windows.gds \
	  -rd report_file=$(ROUTER_CHECK_OUT)/deck.lyrdb -r $(KLAYOUT_DRC) > $(ROUTER_CHECK_OUT)/deck.log 2>&1; \
	python3 scripts/router_markers.py judge $(ROUTER_CHECK_OUT)/markers.die.rpt $(ROUTER_CHECK_OUT)/deck.lyrdb \
	  > $(ROUTER_CHECK_OUT)/deck_judge.txt; \
	python3 scripts/router_markers.py measured $(ROUTER_CHECK_OUT)/measure.tsv; \
	tail -n 7 $(ROUTER_CHECK_OUT)/deck_judge.txt
	@test ! -s $(ROUTER_CHECK_OUT)/markers.rpt || { echo "confirmed markers in $(ROUTER_CHECK_OUT)/markers.rpt"; exit 1; }

$(OUT)/3_4_dpl.def: $(OUT)/3_4_dpl.odb flow/write_def.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) flow/write_def.tcl > $(LOGS)/write_def.log 2>&1

$(REPORTS)/3_4_dpl.png: $(OUT)/3_4_dpl.def scripts/layout_image.py
	DEF=$< OUTPUT=$@ LEFS="$(TECH_LEF) $(CELL_LEFS)" klayout -zz -r scripts/layout_image.py > $(LOGS)/layout_image.log 2>&1

# SIGN-OFF
# Every level is built to GDS and judged. ASAP7 then builds its leakage ECO, judges it and checks its
# Vt mix, and each level writes its hand-off views from the judged database. The command's verdicts and
# the project's own checks are kept side by side, and a failing one fails the target only after every
# level has run. Each level is a make of its own, so that make -j2 signoff builds both levels side by
# side, each with THREADS threads.
OWN = build/signoff/own

signoff: $(LEVELS:%=signoff-build-%)
	python3 scripts/signoff_summary.py $(LEVELS) | tee build/signoff/summary.txt

# A level's earlier verdicts are removed first, so a build that stops leaves none behind.
$(LEVELS:%=signoff-build-%): signoff-build-%:
	@mkdir -p $(OWN); rm -f build/signoff/$*/report.json build/signoff/$*_leakage/report.json $(OWN)/$*.*
	@echo "$*: building and judging, log in $(OWN)/$*.make.log"
	-@$(MAKE) --no-print-directory LEVEL=$* signoff-level > $(OWN)/$*.make.log 2>&1; \
	  status=$$?; echo $$status > $(OWN)/$*.make.rc; echo "$*: make exit status $$status"

signoff-level: $(OUT)/6_final.gds $(REPORTS)/6_final.png $(REPORTS)/6_final_area.txt
	@mkdir -p $(OWN)
	-signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/$(LEVEL) -j $(THREADS) > $(OWN)/$(LEVEL).signoff.log 2>&1; \
	  echo $$? > $(OWN)/$(LEVEL).signoff.rc
	-python3 scripts/scan_shift.py --full $(LEVEL) $(OUT)/6_final.v $(REPORTS)/scan_chains.txt $(REPORTS)/scan_shift.txt \
	  > $(OWN)/$(LEVEL).scan_shift.log 2>&1; echo $$? > $(OWN)/$(LEVEL).scan_shift.rc
	-scripts/xcheck.sh $(LEVEL) > $(OWN)/$(LEVEL).xcheck.log 2>&1; echo $$? > $(OWN)/$(LEVEL).xcheck.rc
	-CHECK_UTILIZATION="$(FINAL_UTILIZATION)" $(ODB_PYTHON) scripts/check_targets.py $(LEVEL) $(OUT)/6_final.odb > $(OWN)/$(LEVEL).targets.log 2>&1; \
	  echo $$? > $(OWN)/$(LEVEL).targets.rc
	$(if $(VT_SUFFIXES),-$(MAKE) --no-print-directory leakage > $(OWN)/$(LEVEL).leakage.log 2>&1; echo $$? > $(OWN)/$(LEVEL).leakage.rc)
	$(if $(VT_SUFFIXES),-$(MAKE) --no-print-directory signoff-leakage > $(OWN)/$(LEVEL).leakage_signoff.log 2>&1; \
	  echo $$? > $(OWN)/$(LEVEL).leakage_signoff.rc)
	$(if $(VT_SUFFIXES),-CHECK_UTILIZATION="$(FINAL_UTILIZATION)" $(ODB_PYTHON) scripts/check_targets.py $(LEVEL) $(OUT)/7_leakage.odb \
	  > $(OWN)/$(LEVEL).leakage_targets.log 2>&1; echo $$? > $(OWN)/$(LEVEL).leakage_targets.rc)
	-$(MAKE) --no-print-directory handoff > $(OWN)/$(LEVEL).handoff.log 2>&1; echo $$? > $(OWN)/$(LEVEL).handoff.rc

# ENGINEERING SESSION
# Runs a Tcl script on a database with the level's settings: make session SCRIPT=x.tcl DB=build/...odb
session:
	INPUT=$(DB) $(OPENROAD) $(SCRIPT)

# SINGLE UNIT
UNIT_OUT = $(OUT)/unit/$(UNIT)

unit:
	@test -n "$(UNIT)" || { echo "name the module: make unit UNIT=mrc_lms LEVEL=$(LEVEL)"; exit 1; }
	@mkdir -p $(UNIT_OUT)
	TOP=$(UNIT) REPORTS=$(UNIT_OUT) OUTPUT=$(UNIT_OUT)/1_synth.v yosys -c flow/synth.tcl > $(UNIT_OUT)/synth.log 2>&1 \
	  || { tail -n 30 $(UNIT_OUT)/synth.log; exit 1; }
	TOP=$(UNIT) INPUT=$(UNIT_OUT)/1_synth.v sta -no_init -no_splash -exit -threads $(THREADS) flow/unit_timing.tcl 2>&1 | tee $(UNIT_OUT)/timing.rpt

# CONTINUOUS INTEGRATION
CI_CHECKS = ci-model $(LEVELS:%=ci-function-%) $(LEVELS:%=ci-xcheck-%) ci-mrc_asap7 ci-mrc_ihp ci-drive-steps

ci: $(CI_CHECKS)
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

ci-model:
	python3 -m pytest -q model/tests
	python3 model/gen_vectors.py --check
	python3 model/gen_stress_vectors.py --check

$(LEVELS:%=ci-function-%):
	signoff run signoff/$(@:ci-function-%=%).toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-ci/$(@:ci-function-%=%) -j $(THREADS)

$(LEVELS:%=ci-xcheck-%):
	scripts/xcheck.sh $(@:ci-xcheck-%=%)

ci-flow: ci-mrc_asap7 ci-mrc_ihp

# The leakage ECO's step list for every ASAP7 master must pass its own check, and a list with a wider
# step (XOR2x2 to XOR2x1) and a leakier one at SS (XNOR2x2 to XNOR2x1) must fail it.
ci-drive-steps:
	@mkdir -p build/ci
	$(MAKE) --no-print-directory LEVEL=mrc_asap7 ci-drive-steps-level

ci-drive-steps-level:
	python3 scripts/drive_steps.py --lef $(CELL_LEFS) $(LEAKAGE_CORNERS) --dont-use "$(LEAKAGE_DONT_USE)" > build/ci/drive_steps.txt
	python3 scripts/drive_steps.py --check build/ci/drive_steps.txt --lef $(CELL_LEFS) $(LEAKAGE_CORNERS) --dont-use "$(LEAKAGE_DONT_USE)"
	printf 'XOR2x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R\nXNOR2x2_ASAP7_75t_R XNOR2x1_ASAP7_75t_R\n' > build/ci/drive_steps_bad.txt
	! python3 scripts/drive_steps.py --check build/ci/drive_steps_bad.txt --lef $(CELL_LEFS) $(LEAKAGE_CORNERS) \
	  --dont-use "$(LEAKAGE_DONT_USE)"

ci-mrc_asap7 ci-mrc_ihp:
	$(MAKE) --no-print-directory LEVEL=$(@:ci-%=%) ci-level

ci-level: $(OUT)/3_2_gpl.odb
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT) -j $(THREADS) > $(LOGS)/early.log 2>&1 \
	  || { tail -n 40 $(LOGS)/early.log; exit 1; }; \
	echo "early $$(( $$(date +%s) - start ))" >> $(REPORTS)/run_times.txt
	@tail -n 5 $(LOGS)/early.log
	$(ODB_PYTHON) scripts/check_targets.py $(LEVEL) $<
	@cat $(REPORTS)/run_times.txt

clean-level:
	rm -rf $(OUT)

include flow/handoff.mk
