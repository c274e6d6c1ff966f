.PHONY: leakage leakage-measure signoff-leakage handoff

# CORNERS
# Sign-off's corner names, slow, typical and fast in that order, which also name its SPEF files.
ifeq ($(LEVEL),mrc_asap7)
export TYPICAL_LIBS = $(call asap7_libs,TT,RVT LVT SLVT)
export SIGNOFF_CORNERS = SS TT FF
else
export TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
endif
corner_libs = $(if $(filter $(1),$(word 1,$(SIGNOFF_CORNERS))),$(SLOW_LIBS),$(if $(filter $(1),$(word 2,$(SIGNOFF_CORNERS))),$(TYPICAL_LIBS),$(FAST_LIBS)))

SIGNOFF_RESULT ?= build/signoff/$(LEVEL)
LEAKAGE_SIGNOFF_CONFIG ?= signoff/$(LEVEL)_leakage.toml
LEAKAGE_SIGNOFF_OUT ?= build/signoff/$(LEVEL)_leakage

# The final stage writes these along with its database.
$(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.spef: $(OUT)/6_final.odb ;

# LEAKAGE RECOVERY
# The ECO starts from the closed database, takes its own extraction, and writes a database of its own.
LEAKAGE = $(OUT)/leakage
LEAKAGE_STEPS = $(REPORTS)/7_leakage_steps.txt
LEAKAGE_SCRIPTS = flow/leakage_eco.tcl flow/leakage_load.tcl flow/leakage_time.tcl flow/leakage_select.tcl flow/leakage_route.tcl \
  flow/leakage_finish.tcl flow/leakage_places.tcl flow/leakage_keep_routing.tcl flow/leakage_drc.tcl flow/check_supply.tcl
LEAKAGE_VARS = SLOW_LIBS TYPICAL_LIBS FAST_LIBS VT_SUFFIXES PHYSICAL_CELLS TIE_CELLS ANTENNA_DIODE FILL_CELLS RCX_RULES SET_RC_TCL \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER DROUTE_END_ITER LEAKAGE_BATCH LEAKAGE_ROUNDS LEAKAGE_SETUP_MARGIN LEAKAGE_HOLD_MARGIN \
  LEAKAGE_HOLD_BUFFERS LEAKAGE_PIN_LAYER THREADS
LEAKAGE_CORNERS = --corner $(word 1,$(SIGNOFF_CORNERS)) "$(SLOW_LIBS)" --corner $(word 2,$(SIGNOFF_CORNERS)) "$(TYPICAL_LIBS)"
VT_RVT_MIN ?= 35
VT_SLVT_MAX ?= 25

$(LEAKAGE_STEPS): $(OUT)/6_final.v scripts/drive_steps.py scripts/cell_library.py
	python3 scripts/drive_steps.py --lef $(CELL_LEFS) $(LEAKAGE_CORNERS) --dont-use "$(LEAKAGE_DONT_USE)" --masters $(OUT)/6_final.v > $@.new
	python3 scripts/drive_steps.py --check $@.new --lef $(CELL_LEFS) $(LEAKAGE_CORNERS) --dont-use "$(LEAKAGE_DONT_USE)"
	mv $@.new $@

$(STAMPS)/7_leakage: FORCE $(OUT)/6_final.odb $(LEAKAGE_STEPS) $(SDC) $(LEAKAGE_SCRIPTS)
	$(call stamp,$(LEAKAGE_VARS))

$(OUT)/7_leakage.odb: $(STAMPS)/7_leakage
	@test -n "$(VT_SUFFIXES)" || { echo "$(LEVEL) has a single Vt, so it has no leakage ECO"; exit 1; }
	$(call run_stage,ECO_DIR=$(LEAKAGE) LEAKAGE_STEPS=$(LEAKAGE_STEPS) LEAKAGE_MEASURE_ONLY= tclsh flow/leakage_eco.tcl,$(OUT)/6_final.odb)
	@tail -n 3 $(REPORTS)/7_leakage_eco.rpt
	$(call vt_mix,$@)

$(OUT)/7_leakage.v $(OUT)/7_leakage.def $(OUT)/7_leakage.spef: $(OUT)/7_leakage.odb ;

$(STAMPS)/7_leakage_gds: FORCE $(OUT)/7_leakage.odb scripts/def2gds.py
	$(call stamp,$(GDS_VARS))

$(OUT)/7_leakage.gds: $(STAMPS)/7_leakage_gds
	$(call stream_gds,7_leakage)

# The Vt mix is judged on every run, so that a change of the limits is never skipped.
$(REPORTS)/7_leakage_vt.txt: FORCE $(OUT)/6_final.v $(OUT)/7_leakage.v scripts/vt_report.py scripts/liberty.py scripts/cell_library.py
	python3 scripts/vt_report.py $(LEAKAGE_CORNERS) --rvt-min $(VT_RVT_MIN) --slvt-max $(VT_SLVT_MAX) \
	  $(OUT)/6_final.v $(OUT)/7_leakage.v | tee $@

$(REPORTS)/7_leakage_breakdown.txt: $(OUT)/7_leakage.odb $(LEAKAGE_STEPS) scripts/leakage_breakdown.py scripts/cell_library.py
	python3 scripts/leakage_breakdown.py $(OUT)/7_leakage.v $(LEAKAGE_CORNERS) --steps $(LEAKAGE_STEPS) > $@

leakage: $(OUT)/7_leakage.gds $(REPORTS)/7_leakage_vt.txt $(REPORTS)/7_leakage_breakdown.txt

# MEASUREMENT BEFORE THE ECO
# Leakage by family and drive, slack histograms from sign-off's reports, and the recovery predicted
# from the slack through each cell on the ECO's own extraction of the closed layout.
LEAKAGE_MEASURE = $(OUT)/leakage_measure

leakage-measure: $(OUT)/6_final.odb $(LEAKAGE_STEPS) $(LEAKAGE_SCRIPTS) scripts/leakage_breakdown.py scripts/slack_histogram.py
	rm -rf $(LEAKAGE_MEASURE) && mkdir -p $(LEAKAGE_MEASURE)
	ECO_DIR=$(LEAKAGE_MEASURE) TAG=select LEAKAGE_STEPS=$(LEAKAGE_STEPS) LEAKAGE_MEASURE_ONLY=1 INPUT=$< \
	  $(OPENROAD) flow/leakage_select.tcl > $(LEAKAGE_MEASURE)/select.log 2>&1
	python3 scripts/leakage_breakdown.py $(OUT)/6_final.v $(LEAKAGE_CORNERS) --steps $(LEAKAGE_STEPS) \
	  --slacks $(LEAKAGE_MEASURE)/cells.tsv --setup-margin $(LEAKAGE_PREDICT_SETUP) --hold-margin $(LEAKAGE_PREDICT_HOLD) \
	  | tee $(REPORTS)/6_final_leakage.txt
	python3 scripts/slack_histogram.py $(SIGNOFF_RESULT)/timing func/SS/max func/TT/max func/FF/min shift/SS/max shift/TT/max \
	  shift/FF/min | tee $(REPORTS)/6_final_slack_histogram.txt

# Both configurations must judge the same modes, scan and feed points.
signoff-leakage: $(OUT)/7_leakage.gds
	python3 -c 'import sys, tomllib; closed, eco = ({key: value for key, value in tomllib.load(open(path, "rb")).items() \
	  if key not in ("files", "frozen", "goal")} for path in sys.argv[1:]); sys.exit(closed != eco and f"{sys.argv[2]} differs from {sys.argv[1]}")' \
	  $(SIGNOFF_CONFIG) $(LEAKAGE_SIGNOFF_CONFIG)
	signoff run $(LEAKAGE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(LEAKAGE_SIGNOFF_OUT) -j $(THREADS)

# HAND-OFF VIEWS
# ASAP7 hands off the leakage ECO and IHP its final stage, each from the sign-off run of that database.
# ASAP7 adds the Vt mix of the handed-off netlist.
HANDOFF = $(OUT)/handoff
ifeq ($(VT_SUFFIXES),)
HANDOFF_STAGE = 6_final
HANDOFF_SIGNOFF ?= $(SIGNOFF_RESULT)
HANDOFF_EXTRAS =
else
HANDOFF_STAGE = 7_leakage
HANDOFF_SIGNOFF ?= $(LEAKAGE_SIGNOFF_OUT)
HANDOFF_EXTRAS = $(HANDOFF)/$(TOP)_vt_mix.txt
endif
HANDOFF_DB = $(OUT)/$(HANDOFF_STAGE).odb
HANDOFF_VIEWS = $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc \
  $(SIGNOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) $(SIGNOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) $(HANDOFF_EXTRAS)

$(HANDOFF_SIGNOFF)/report.json:
	@echo "$@ is missing: sign off $(HANDOFF_DB) first (make signoff or make signoff-leakage)"; exit 1

# Views are written only from the database that sign-off copied into its own folder and judged.
$(HANDOFF)/signoff_report.json: $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/report.json
	@mkdir -p $(@D)
	@cmp -s $(HANDOFF_DB) $(HANDOFF_SIGNOFF)/layout/final.odb \
	  || { echo "$(HANDOFF_SIGNOFF) is not the sign-off of $(HANDOFF_DB)"; exit 1; }
	python3 -c 'import json, sys; print("sign-off verdict:", json.load(open(sys.argv[1]))["verdict"])' $(HANDOFF_SIGNOFF)/report.json
	cp $(HANDOFF_SIGNOFF)/report.json $@

$(HANDOFF)/$(TOP).gds: $(OUT)/$(HANDOFF_STAGE).gds $(HANDOFF)/signoff_report.json
	cp $< $@

$(HANDOFF)/$(TOP).v: $(OUT)/$(HANDOFF_STAGE).v $(HANDOFF)/signoff_report.json
	cp $< $@

$(HANDOFF)/$(TOP)_vt_mix.txt: $(REPORTS)/7_leakage_vt.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/signoff_report.json
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc $(OUT)/handoff_model.sdc &: $(HANDOFF)/signoff_report.json \
  $(SDC) flow/handoff.tcl flow/load.tcl scripts/check_lef_pins.py scripts/interface.py doc/interface.rst
	@mkdir -p $(LOGS)
	SLOW_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(word 1,$(SIGNOFF_CORNERS)).spef \
	  FAST_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(word 3,$(SIGNOFF_CORNERS)).spef INPUT=$(HANDOFF_DB) HANDOFF=$(HANDOFF) \
	  MODEL_SDC=$(OUT)/handoff_model.sdc \
	  $(OPENROAD) flow/handoff.tcl > $(LOGS)/handoff.log 2>&1 || { tail -n 30 $(LOGS)/handoff.log; exit 1; }
	python3 scripts/check_lef_pins.py $(HANDOFF)/$(TOP).lef

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(OUT)/handoff_model.sdc flow/timing_model.tcl
	CORNER=$* CORNER_LIBS="$(call corner_libs,$*)" SPEF=$(HANDOFF)/$(TOP)_$*.spef MODEL_SDC=$(OUT)/handoff_model.sdc \
	  INPUT=$(HANDOFF_DB) OUTPUT=$@ $(OPENROAD) flow/timing_model.tcl > $(LOGS)/handoff_$*.log 2>&1 \
	  || { tail -n 30 $(LOGS)/handoff_$*.log; exit 1; }

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS) $(HANDOFF)/signoff_report.json
	cd $(HANDOFF) && sha256sum $(notdir $^) > $(notdir $@)

handoff: $(HANDOFF)/SHA256SUMS
