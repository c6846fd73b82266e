include tools/tools.mk

BUILD   ?= build/flow
RTL_DIR ?= rtl
SLICE   := $(BUILD)/tqr_slice
TOP     := $(BUILD)/tqr_engine
export BUILD RTL_DIR

RTL        := $(sort $(wildcard $(RTL_DIR)/*.sv))
PLATFORM   := flow/platform.tcl
SLICE_VIEWS = $(SLICE)/abstract/tqr_slice.lef $(SLICE)/abstract/tqr_slice_SS.lib \
              $(SLICE)/abstract/tqr_slice_TT.lib $(SLICE)/abstract/tqr_slice_FF.lib

.PHONY: all synth slice-synth top-synth slice-floorplan top-floorplan slice-pdn top-pdn \
        slice-place top-place slice-report top-report slice-cts top-cts slice-groute top-groute \
        slice-route top-route slice-eco top-eco slice-final top-final slice-gds top-gds \
        slice-views top-bumps top-abstract handoff slice-early top-early check-floorplan \
        signoff-slice signoff-top signoff pictures ci clean FORCE

all: top-gds

synth: slice-synth top-synth

# STAMPS
# A stage runs again when the content of one of its inputs changes, not its date: the stamp holds
# the hash of the inputs and is rewritten only when that hash changes.
%.stamp: FORCE
	@flow/stamp.sh $@ $(STAMP_INPUTS)

# Runs a stage with its log in the level's logs folder: $(1) folder of the levels' logs, $(2) design,
# $(3) log name, $(4) command
define run_in
	@mkdir -p $(1)/$(2)/logs
	@echo "$(2): $(3)"
	@DESIGN=$(2) $(4) > $(1)/$(2)/logs/$(3).log 2>&1 || (tail -40 $(1)/$(2)/logs/$(3).log; exit 1)
endef

# The same in BUILD: $(1) design, $(2) log name, $(3) command
run = $(call run_in,$(BUILD),$(1),$(2),$(3))

# LEVEL STAGES
# $(1) design, $(2) level folder, $(3) views of other levels, $(4) their layouts
define level_stages
$(2)/synth.stamp: STAMP_INPUTS = $(RTL) tools/synth.tcl $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/synth.stamp: $(3)
$(2)/1_synth.v: $(2)/synth.stamp
	$$(call run,$(1),1_synth,$(SYNTH_RUN) tools/synth.tcl)

$(2)/floorplan.stamp: STAMP_INPUTS = $(2)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(PLATFORM) \
    flow/$(1).cfg.tcl $(wildcard flow/$(1)_pins.tcl) constraints/$(1).sdc $(3)
$(2)/floorplan.stamp: $(2)/1_synth.v $(3)
$(2)/2_floorplan.odb: $(2)/floorplan.stamp
	$$(call run,$(1),2_floorplan,$(FLOORPLAN_RUN) flow/floorplan.tcl)

$(2)/pdn.stamp: STAMP_INPUTS = $(2)/2_floorplan.odb flow/pdn.tcl $(PLATFORM) flow/$(1).cfg.tcl $(3)
$(2)/pdn.stamp: $(2)/2_floorplan.odb
$(2)/3_pdn.odb: $(2)/pdn.stamp
	$$(call run,$(1),3_pdn,$(PDN_RUN) flow/pdn.tcl)

$(2)/place.stamp: STAMP_INPUTS = $(2)/3_pdn.odb flow/place.tcl $(REPAIR_HOOK) flow/scan.tcl flow/congestion.tcl \
    $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/place.stamp: $(2)/3_pdn.odb
$(2)/4_place.odb: $(2)/place.stamp
	$$(call run,$(1),4_place,$(PLACE_RUN) flow/place.tcl)

$(2)/report.stamp: STAMP_INPUTS = $(2)/4_place.odb flow/report.tcl $(PLATFORM) constraints/$(1).sdc $(3)
$(2)/report.stamp: $(2)/4_place.odb
$(2)/reports/4_place_func.summary.rpt: $(2)/report.stamp
	$$(call run,$(1),4_place_func,STAGE=4_place SIGNOFF_MODE=func $(REPORT_RUN) flow/report.tcl)
	$$(call run,$(1),4_place_shift,STAGE=4_place SIGNOFF_MODE=shift $(REPORT_RUN) flow/report.tcl)
	@cat $$@

$(2)/cts.stamp: STAMP_INPUTS = $(2)/4_place.odb flow/cts.tcl tools/hooks/cts_options.tcl $(REPAIR_HOOK) $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/cts.stamp: $(2)/4_place.odb
$(2)/5_cts.odb: $(2)/cts.stamp
	$$(call run,$(1),5_cts,$(CTS_RUN) flow/cts.tcl)

$(2)/groute.stamp: STAMP_INPUTS = $(2)/5_cts.odb flow/groute.tcl $(REPAIR_HOOK) $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/groute.stamp: $(2)/5_cts.odb
$(2)/6_groute.odb: $(2)/groute.stamp
	$$(call run,$(1),6_groute,$(GROUTE_RUN) flow/groute.tcl)

$(2)/route.stamp: STAMP_INPUTS = $(2)/6_groute.odb flow/route.tcl $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/route.stamp: $(2)/6_groute.odb
$(2)/7_route.odb: $(2)/route.stamp
	$$(call run,$(1),7_route,$(ROUTE_RUN) flow/route.tcl)

$(2)/eco.stamp: STAMP_INPUTS = $(2)/7_route.odb flow/eco.tcl $(REPAIR_HOOK) $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/eco.stamp: $(2)/7_route.odb
$(2)/7_eco.odb: $(2)/eco.stamp
	$$(call run,$(1),7_eco,$(ECO_RUN) flow/eco.tcl)

$(2)/final.stamp: STAMP_INPUTS = $(2)/7_eco.odb flow/final.tcl $(PLATFORM) flow/$(1).cfg.tcl constraints/$(1).sdc $(3)
$(2)/final.stamp: $(2)/7_eco.odb
$(2)/8_final.odb $(2)/8_final.def $(2)/8_final.v $(2)/8_final.spef &: $(2)/final.stamp
	$$(call run,$(1),8_final,$(FINAL_RUN) flow/final.tcl)
	@cat $(2)/reports/8_final.summary.rpt

$(2)/gds.stamp: STAMP_INPUTS = $(2)/8_final.def flow/gds.tcl flow/gds.py $(PLATFORM) flow/$(1).cfg.tcl $(4)
$(2)/gds.stamp: $(2)/8_final.def $(4)
$(2)/8_final.gds: $(2)/gds.stamp
	$$(call run,$(1),8_gds,$(GDS_RUN) flow/gds.tcl)
endef

$(eval $(call level_stages,tqr_slice,$(SLICE),,))
$(eval $(call level_stages,tqr_engine,$(TOP),$(SLICE_VIEWS),$(SLICE)/8_final.gds))

# PARTITION VIEWS
# LEF and one Liberty view a corner from the routed partition, each corner in a session of its own
$(SLICE)/views.stamp: STAMP_INPUTS = $(SLICE)/8_final.odb $(SLICE)/8_final.spef flow/abstract.tcl $(PLATFORM) \
    constraints/tqr_slice.sdc
$(SLICE)/views.stamp: $(SLICE)/8_final.odb
$(SLICE_VIEWS) &: $(SLICE)/views.stamp
	$(call run,tqr_slice,9_views_SS,CORNER=SS $(VIEWS_RUN) flow/abstract.tcl)
	$(call run,tqr_slice,9_views_TT,CORNER=TT $(VIEWS_RUN) flow/abstract.tcl)
	$(call run,tqr_slice,9_views_FF,CORNER=FF $(VIEWS_RUN) flow/abstract.tcl)

# SUPPLY SOURCES
# Bump sources along the top's M9 straps, for sign-off's drop analysis and the flow's own
$(TOP)/bumps.stamp: STAMP_INPUTS = $(TOP)/3_pdn.odb flow/bumps.tcl $(PLATFORM) flow/tqr_engine.cfg.tcl
$(TOP)/bumps.stamp: $(TOP)/3_pdn.odb
$(TOP)/sources_VDD.vsrc $(TOP)/sources_VSS.vsrc &: $(TOP)/bumps.stamp
	$(call run,tqr_engine,3_bumps,$(BUMPS_RUN) flow/bumps.tcl)
$(TOP)/final.stamp: $(TOP)/sources_VDD.vsrc

# TARGETS BY LEVEL AND STAGE
slice-synth: $(SLICE)/1_synth.v
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-place: $(SLICE)/4_place.odb
slice-report: $(SLICE)/reports/4_place_func.summary.rpt
slice-cts: $(SLICE)/5_cts.odb
slice-groute: $(SLICE)/6_groute.odb
slice-route: $(SLICE)/7_route.odb
slice-eco: $(SLICE)/7_eco.odb
slice-final: $(SLICE)/8_final.odb
slice-gds: $(SLICE)/8_final.gds
slice-views: $(SLICE_VIEWS)
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-bumps: $(TOP)/sources_VDD.vsrc
top-place: $(TOP)/4_place.odb
top-report: $(TOP)/reports/4_place_func.summary.rpt slice-report
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_eco.odb
top-final: $(TOP)/8_final.odb
top-gds: $(TOP)/8_final.gds

# CHECKS
# The early checks judge the placed layouts against the limits of the grade that the flow builds.
slice-early: $(SLICE)/4_place.odb
	$(SIGNOFF_RUN) run signoff/tqr_slice_1000.toml --early $(SLICE)/4_place.def --out build/signoff/slice_early

top-early: $(TOP)/4_place.odb
	$(SIGNOFF_RUN) run signoff/tqr_engine_1000.toml --early $(TOP)/4_place.def --out build/signoff/top_early

check-floorplan: $(SLICE)/4_place.odb $(TOP)/4_place.odb
	$(call run,tqr_slice,check_floorplan,STAGE=4_place $(CHECK_RUN) flow/check_floorplan.tcl)
	$(call run,tqr_engine,check_floorplan,STAGE=4_place $(CHECK_RUN) flow/check_floorplan.tcl)
	@grep -h "^check" $(SLICE)/logs/check_floorplan.log $(TOP)/logs/check_floorplan.log

# SETUP ENDPOINTS BY UNIT
# Endpoints below CLASS_BELOW_PS of setup slack at SS in the functional mode, grouped by unit, on
# each level's netlist and parasitics from its last whole sign-off run, at the flow's period or at
# CLOCK_PERIOD_PS
CLASS_BELOW_PS ?= 0
path_classes = $(call run,$(1),path_classes,CORNER=SS SIGNOFF_MODE=func BELOW_PS=$(CLASS_BELOW_PS) \
    NETLIST=build/signoff/$(2)/layout/final.v SPEF=build/signoff/$(2)/parasitics/SS.spef \
    CLASS_REPORT=$(BUILD)/$(1)/reports/path_classes.rpt $(CLASS_RUN) flow/path_classes.tcl)

.PHONY: path-classes
path-classes:
	$(call path_classes,tqr_slice,slice_1000)
	$(call path_classes,tqr_engine,top_1000)
	@cat $(SLICE)/reports/path_classes.rpt $(TOP)/reports/path_classes.rpt

# SIGN-OFF
# One whole run at a time, the partition's first: the top's levels check needs its verdict. Each
# level's layout is signed off at both grades, 1000 MHz (the flow's period) and 900 MHz.
# Parallel jobs of the runs: the top's drc judges 1,122 windows and needs about ten jobs to
# finish within an hour and a half; the partition's run needs 20 to 30 GB at six.
SIGNOFF_JOBS_SLICE ?= 6
SIGNOFF_JOBS_TOP   ?= 12

# Options of the whole runs: --release for the release bars, --record to renew runs/signoff.csv
SIGNOFF_OPTIONS ?=

.PHONY: signoff-slice-1000 signoff-top-1000
signoff-slice-1000: $(SLICE)/8_final.gds
	$(SIGNOFF_RUN) run signoff/tqr_slice_1000.toml --out build/signoff/slice_1000 -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_OPTIONS)

signoff-slice: $(SLICE)/8_final.gds
	$(SIGNOFF_RUN) run signoff/tqr_slice.toml --out build/signoff/slice_full -j $(SIGNOFF_JOBS_SLICE) $(SIGNOFF_OPTIONS)

signoff-top-1000: $(TOP)/8_final.gds
	$(SIGNOFF_RUN) run signoff/tqr_engine_1000.toml --out build/signoff/top_1000 -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_OPTIONS)

signoff-top: $(TOP)/8_final.gds
	$(SIGNOFF_RUN) run signoff/tqr_engine.toml --out build/signoff/top_full -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_OPTIONS)

# The hand-off views and the project's own checks follow on the same layouts, every check even
# after a failure.
signoff: signoff-slice-1000
	$(MAKE) signoff-slice
	$(MAKE) signoff-top-1000
	$(MAKE) signoff-top
	$(MAKE) handoff
	$(MAKE) -k own-checks

pictures: $(SLICE)/8_final.def $(TOP)/8_final.def
	$(call run,tqr_slice,picture,STAGE=8_final $(PICTURE_RUN) flow/picture.tcl)
	$(call run,tqr_engine,picture,STAGE=8_final $(PICTURE_RUN) flow/picture.tcl)
	cp $(TOP)/reports/floorplan.png doc/floorplan.png

# Continuous integration: both levels through placement, their early sign-off and the floorplan check
ci: slice-report top-report check-floorplan slice-early top-early

FORCE:

clean:
	rm -rf $(BUILD)

# TOP VIEWS
# The top's LEF and one Liberty view a corner from its routed layout, each corner in a session of its own
TOP_VIEWS = $(TOP)/abstract/tqr_engine.lef $(TOP)/abstract/tqr_engine_SS.lib \
            $(TOP)/abstract/tqr_engine_TT.lib $(TOP)/abstract/tqr_engine_FF.lib
$(TOP)/views.stamp: STAMP_INPUTS = $(TOP)/8_final.odb $(TOP)/8_final.spef flow/abstract.tcl $(PLATFORM) \
    constraints/tqr_engine.sdc $(SLICE_VIEWS)
$(TOP)/views.stamp: $(TOP)/8_final.odb
$(TOP_VIEWS) &: $(TOP)/views.stamp
	$(call run,tqr_engine,9_views_SS,CORNER=SS $(VIEWS_RUN) flow/abstract.tcl)
	$(call run,tqr_engine,9_views_TT,CORNER=TT $(VIEWS_RUN) flow/abstract.tcl)
	$(call run,tqr_engine,9_views_FF,CORNER=FF $(VIEWS_RUN) flow/abstract.tcl)

top-abstract: $(TOP_VIEWS)

# HAND-OFF
# One folder a level with every view an integrator needs, taken only from passing sign-off runs
# of both grades on the current layout: the runs' own netlist and parasitics, the layout's GDS,
# LEF and Liberty, constraints that stand alone and timing reports from these files alone for
# each grade, the scan chains and a manifest. Each folder is written anew, so that no file of an
# earlier run stays in it.
HANDOFF         := build/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_THREADS ?= 3

# The speed grades, each by its clock period in ps; the own checks use them too
GRADES       := 1000 900
grade_period  = $(if $(filter 900,$(1)),1111,1000)

# One session a step: $(1) design, $(2) log name, $(3) script, with GRADE, CLOCK_PERIOD_PS,
# SIGNOFF_MODE and CORNER from the shell
handoff_step = DESIGN=$(1) HANDOFF=$(HANDOFF) THREADS=$(HANDOFF_THREADS) $(HANDOFF_RUN) $(3) \
    > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }

# $(1) design, $(2) level folder, $(3) sign-off run at 1000 MHz, $(4) sign-off run at 900 MHz.
# Both runs extract the same layout, so the netlist and parasitics come from the first.
define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): $(2)/8_final.gds $(2)/abstract/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(2)/abstract/$(1)_$(corner).lib)
	python3 flow/handoff.py gate $(3)
	python3 flow/handoff.py gate $(4)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)_*
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	cp $(2)/8_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/abstract/$(1).lef $(HANDOFF)/$(1)/
	cp $(3)/layout/final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(2)/abstract/$(1)_$$$$corner.lib $(HANDOFF)/$(1)/ && \
	    cp $(3)/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
	@$(foreach grade,$(GRADES),for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    echo "$(1): constraints and timing, $(grade) MHz $$$$mode $$$$corner"; \
	    export GRADE=$(grade) CLOCK_PERIOD_PS=$(call grade_period,$(grade)) SIGNOFF_MODE=$$$$mode CORNER=$$$$corner; \
	    $(call handoff_step,$(1),sdc_$(grade)_$$$${mode}_$$$$corner,flow/handoff_sdc.tcl); \
	    $(call handoff_step,$(1),timing_$(grade)_$$$${mode}_$$$$corner,flow/handoff_timing.tcl); \
	    grep -h "^handoff timing" $(HANDOFF)/logs/$(1)_timing_$(grade)_$$$${mode}_$$$$corner.log; \
	done; done;)
	@echo "$(1): scan chains"
	@$(call handoff_step,$(1),scan_chains,flow/scan_chains.tcl)
	@grep -h "^scan chains" $(HANDOFF)/logs/$(1)_scan_chains.log
	python3 flow/handoff.py manifest $(1) $(HANDOFF)/$(1) --run 1000=$(3) --run 900=$(4)
endef

$(eval $(call handoff_level,tqr_slice,$(SLICE),build/signoff/slice_1000,build/signoff/slice_full))
$(eval $(call handoff_level,tqr_engine,$(TOP),build/signoff/top_1000,build/signoff/top_full))

# The top's folder takes the partition's Liberty and scan chains from the partition's folder.
handoff-tqr_engine: handoff-tqr_slice

# Tables for the integration notes, to refresh them after a run
handoff: handoff-tqr_slice handoff-tqr_engine
	python3 flow/handoff_tables.py $(HANDOFF) > $(HANDOFF)/integration_tables.rst

# HAND-OFF ON BAD INPUTS
# Each hand-off check runs once on a copy of the partition's run or folder with one fault, and
# must fail there with its own message.
BREAK_HANDOFF := python3 tests/bad_inputs/break_handoff.py
.PHONY: bad-handoff

bad-handoff: handoff-tqr_slice
	rm -rf $(HANDOFF)/bad_inputs
	$(BREAK_HANDOFF) verdict build/signoff/slice_1000 $(HANDOFF)/bad_inputs/verdict_run
	$(EXPECT_FAILURE) "hand-off, failed run" "verdict .* is FAIL" $(HANDOFF)/bad_inputs/verdict.log \
	    python3 flow/handoff.py gate $(HANDOFF)/bad_inputs/verdict_run
	$(BREAK_HANDOFF) layout build/signoff/slice_1000 $(HANDOFF)/bad_inputs/layout_run
	$(EXPECT_FAILURE) "hand-off, other layout" "judged other versions of .*8_final.def" $(HANDOFF)/bad_inputs/layout.log \
	    python3 flow/handoff.py gate $(HANDOFF)/bad_inputs/layout_run
	$(BREAK_HANDOFF) spef $(HANDOFF)/tqr_slice $(HANDOFF)/bad_inputs/spef
	$(EXPECT_FAILURE) "hand-off, missing parasitics" "missing .*tqr_slice_SS.spef" $(HANDOFF)/bad_inputs/spef.log \
	    env DESIGN=tqr_slice GRADE=1000 CORNER=SS SIGNOFF_MODE=func HANDOFF=$(HANDOFF)/bad_inputs/spef THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_RUN) flow/handoff_timing.tcl
	$(BREAK_HANDOFF) sdc_name $(HANDOFF)/tqr_slice $(HANDOFF)/bad_inputs/sdc_name
	$(EXPECT_FAILURE) "hand-off, unmatched constraint" "match nothing" $(HANDOFF)/bad_inputs/sdc_name.log \
	    env DESIGN=tqr_slice GRADE=1000 CORNER=SS SIGNOFF_MODE=func HANDOFF=$(HANDOFF)/bad_inputs/sdc_name THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_RUN) flow/handoff_timing.tcl
	$(BREAK_HANDOFF) sdc_gap $(HANDOFF)/tqr_slice $(HANDOFF)/bad_inputs/sdc_gap
	$(EXPECT_FAILURE) "hand-off, unconstrained endpoint" "constraint gaps" $(HANDOFF)/bad_inputs/sdc_gap.log \
	    env DESIGN=tqr_slice GRADE=1000 CORNER=SS SIGNOFF_MODE=func HANDOFF=$(HANDOFF)/bad_inputs/sdc_gap THREADS=$(HANDOFF_THREADS) \
	    $(HANDOFF_RUN) flow/handoff_timing.tcl
	$(BREAK_HANDOFF) scan $(HANDOFF)/tqr_slice $(HANDOFF)/bad_inputs/scan
	$(EXPECT_FAILURE) "hand-off, broken scan chain" "scan chains: .*(no scan flop|flops on the chains)" \
	    $(HANDOFF)/bad_inputs/scan.log \
	    env DESIGN=tqr_slice HANDOFF=$(HANDOFF)/bad_inputs/scan THREADS=$(HANDOFF_THREADS) $(HANDOFF_RUN) flow/scan_chains.tcl

include tests/test.mk
