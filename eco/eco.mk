# FUNCTIONAL ECO: CONFIGURATION WHILE LOADING
# Release 1.1 stays as built by the stages above. The change is a patched copy of its sources,
# synthesized with the same script, and a script on the released top's routed database.
ECO          := build/eco/busy
ECO_SRC      := $(ECO)/src
ECO_SYNTH    := $(ECO)/flow
ECO_LAYOUT   := $(ECO)/layout
ECO_TOP      := $(ECO_LAYOUT)/tqr_engine
ECO_PATCHES  := $(sort $(wildcard eco/busy/*.patch))
ECO_SOURCES  := $(RTL) $(wildcard tb/*.sv tb/models/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null)
ECO_RTL      := $(patsubst $(RTL_DIR)/%,$(ECO_SRC)/rtl/%,$(RTL))

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views signoff-top-busy

# Patched copy of the RTL, bench, model and cases
$(ECO)/source.stamp: STAMP_INPUTS = $(ECO_PATCHES) $(ECO_SOURCES)
$(ECO_SRC)/rtl/tqr_stream_in.sv: $(ECO)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO_SRC)/rtl/tqr_stream_in.sv

# SYNTHESIS
# The frozen script on the patched RTL, with the released partition's views linked beside it
$(ECO_SYNTH)/tqr_engine/synth.stamp: STAMP_INPUTS = $(ECO_RTL) tools/synth.tcl $(PLATFORM) flow/tqr_engine.cfg.tcl \
    constraints/tqr_engine.sdc $(SLICE_VIEWS)
$(ECO_SYNTH)/tqr_engine/synth.stamp: $(ECO_SRC)/rtl/tqr_stream_in.sv $(SLICE_VIEWS)
$(ECO_SYNTH)/tqr_engine/1_synth.v: $(ECO_SYNTH)/tqr_engine/synth.stamp
	@mkdir -p $(ECO_SYNTH)/tqr_slice
	@ln -sfnrT $(SLICE)/abstract $(ECO_SYNTH)/tqr_slice/abstract
	$(call run_in,$(ECO_SYNTH),tqr_engine,1_synth,BUILD=$(ECO_SYNTH) RTL_DIR=$(ECO_SRC)/rtl $(SYNTH_RUN) tools/synth.tcl)

eco-synth: $(ECO_SYNTH)/tqr_engine/1_synth.v

# LAYOUT
# The ECO script reads the released top and writes the outputs of the final stage into the ECO's
# own folder, where the partition is linked, so that every check sees the ECO'd top beside it.
ECO_SCRIPT        := eco/busy/layout.tcl
ECO_LAYOUT_INPUTS := $(TOP)/8_final.odb $(TOP)/8_final.def $(TOP)/sources_VDD.vsrc $(TOP)/sources_VSS.vsrc \
    $(ECO_SCRIPT) $(PLATFORM) flow/tqr_engine.cfg.tcl constraints/tqr_engine.sdc $(SLICE_VIEWS) \
    $(ECO_SYNTH)/tqr_engine/1_synth.v
ECO_DATABASES     := $(addprefix $(ECO_TOP)/,8_final.odb 8_final.def 8_final.v 8_final.spef)
ECO_OUTPUTS       := $(ECO_DATABASES) $(addprefix $(ECO_TOP)/,reports/8_final.summary.rpt reports/scan_chains.txt \
    sources_VDD.vsrc sources_VSS.vsrc)

# Every output is removed first and must be there afterwards, so that none is left from an earlier
# run. The supply sources may be copied with their dates, so only the databases stand as targets.
$(ECO_TOP)/layout.stamp: STAMP_INPUTS = $(ECO_LAYOUT_INPUTS)
$(ECO_TOP)/layout.stamp: $(ECO_LAYOUT_INPUTS)
$(ECO_DATABASES) &: $(ECO_TOP)/layout.stamp
	@rm -f $(ECO_OUTPUTS)
	@mkdir -p $(ECO_TOP)/logs
	@ln -sfnrT $(SLICE) $(ECO_LAYOUT)/tqr_slice
	@echo "tqr_engine: busy ECO"
	@DESIGN=tqr_engine BUILD=$(BUILD) ECO_BUILD=$(ECO_LAYOUT) $(ECO_LAYOUT_RUN) $(ECO_SCRIPT) \
	    > $(ECO_TOP)/logs/8_final.log 2>&1 || (tail -40 $(ECO_TOP)/logs/8_final.log; exit 1)
	@for file in $(ECO_OUTPUTS); do \
	    [ -f $$file ] || { echo "busy ECO: $$file not written"; exit 1; }; \
	done
	@cat $(ECO_TOP)/reports/8_final.summary.rpt

eco-layout: $(ECO_DATABASES)

# GDS AND VIEWS
$(ECO_TOP)/gds.stamp: STAMP_INPUTS = $(ECO_TOP)/8_final.def flow/gds.tcl flow/gds.py $(PLATFORM) \
    flow/tqr_engine.cfg.tcl $(SLICE)/8_final.gds
$(ECO_TOP)/gds.stamp: $(ECO_TOP)/8_final.def $(SLICE)/8_final.gds
$(ECO_TOP)/8_final.gds: $(ECO_TOP)/gds.stamp
	$(call run_in,$(ECO_LAYOUT),tqr_engine,8_gds,BUILD=$(ECO_LAYOUT) $(GDS_RUN) flow/gds.tcl)

eco-gds: $(ECO_TOP)/8_final.gds

# One session a corner, as for the released top
ECO_VIEWS = $(ECO_TOP)/abstract/tqr_engine.lef $(ECO_TOP)/abstract/tqr_engine_SS.lib \
            $(ECO_TOP)/abstract/tqr_engine_TT.lib $(ECO_TOP)/abstract/tqr_engine_FF.lib
$(ECO_TOP)/views.stamp: STAMP_INPUTS = $(ECO_TOP)/8_final.odb $(ECO_TOP)/8_final.spef flow/abstract.tcl $(PLATFORM) \
    flow/tqr_engine.cfg.tcl constraints/tqr_engine.sdc $(SLICE_VIEWS)
$(ECO_TOP)/views.stamp: $(ECO_TOP)/8_final.odb $(SLICE_VIEWS)
$(ECO_VIEWS) &: $(ECO_TOP)/views.stamp
	$(call run_in,$(ECO_LAYOUT),tqr_engine,9_views_SS,BUILD=$(ECO_LAYOUT) CORNER=SS $(VIEWS_RUN) flow/abstract.tcl)
	$(call run_in,$(ECO_LAYOUT),tqr_engine,9_views_TT,BUILD=$(ECO_LAYOUT) CORNER=TT $(VIEWS_RUN) flow/abstract.tcl)
	$(call run_in,$(ECO_LAYOUT),tqr_engine,9_views_FF,BUILD=$(ECO_LAYOUT) CORNER=FF $(VIEWS_RUN) flow/abstract.tcl)

eco-views: $(ECO_VIEWS)

# SIGN-OFF
# The ECO'd top's whole run. Its levels check reads the partition's run, so make signoff runs
# the partition first.
signoff-top-busy: $(ECO_TOP)/8_final.gds
	$(SIGNOFF_RUN) run signoff/tqr_engine_busy.toml --out build/signoff/top_busy -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_OPTIONS)

# EQUIVALENCE
# The ECO'd netlist against the patched RTL, with the patched synthesis's stages as hints. The
# released synthesis's stages pair its netlist with the released RTL and left the search without
# an answer (no relation between the registers within 900 s), and so did no hints at all.
.PHONY: eco-equiv eco-picture
ECO_EQUIV := $(ECO)/equiv

# The proof's inputs: $(1) folder, $(2) netlist to prove, beside the patched synthesis and its
# stages and the partition's views
define equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/tqr_engine/synth $(1)/tqr_slice
	cp $(ECO_SYNTH)/tqr_engine/1_synth.v $(1)/tqr_engine/
	cp -r $(ECO_SYNTH)/tqr_engine/synth/stages $(1)/tqr_engine/synth/
	cp $(2) $(1)/tqr_engine/8_final.v
	cp -r $(SLICE)/abstract $(1)/tqr_slice/
endef

eco-equiv: $(ECO_TOP)/8_final.v $(ECO_SYNTH)/tqr_engine/1_synth.v
	$(call equiv_inputs,$(ECO_EQUIV),$(ECO_TOP)/8_final.v)
	BUILD=$(ECO_EQUIV) RTL_DIR=$(ECO_SRC)/rtl EQUIV_DIR=$(ECO_EQUIV)/work $(EQUIV_RUN) tqr_engine final

# PICTURE
# The area that the ECO changed, with its new gates marked
eco-picture: $(ECO_TOP)/8_final.def
	$(call run_in,$(ECO_LAYOUT),tqr_engine,picture,BUILD=$(BUILD) ECO_BUILD=$(ECO_LAYOUT) $(PICTURE_RUN) eco/busy/picture.tcl)
	cp $(ECO_TOP)/reports/9_busy.png runs/tqr_engine_busy_area.png

# BAD INPUTS
# The ECO script on its own output, where the header allowance gate and the tie cell are gone, must
# stop; and the released top's netlist must fail the equivalence proof against the patched RTL.
.PHONY: bad-eco-layout bad-eco-equiv
bad-inputs: bad-eco-layout bad-eco-equiv

bad-eco-layout: $(ECO_DATABASES)
	rm -rf $(BAD)/eco_layout && mkdir -p $(BAD)/eco_layout
	$(EXPECT_FAILURE) "ECO script on the ECO'd top" "0 gates take the header allowance, 1 expected" \
	    $(BAD)/eco_layout/run.log \
	    env DESIGN=tqr_engine BUILD=$(ECO_LAYOUT) ECO_BUILD=$(BAD)/eco_layout $(ECO_LAYOUT_RUN) $(ECO_SCRIPT)

bad-eco-equiv: $(TOP)/8_final.v $(ECO_SYNTH)/tqr_engine/1_synth.v
	$(call equiv_inputs,$(BAD)/eco_equiv,$(TOP)/8_final.v)
	$(EXPECT_FAILURE) "ECO equivalence, released netlist" "NOT-EQUIVALENT" $(BAD)/eco_equiv/check.log \
	    env BUILD=$(BAD)/eco_equiv RTL_DIR=$(ECO_SRC)/rtl EQUIV_DIR=$(BAD)/eco_equiv/work $(EQUIV_RUN) tqr_engine final

# UNIT BENCHES ON THE PATCHED COPY
# The unit scripts run from a root that holds the patched RTL, benches and model, with the
# project's scripts and case files linked in, so that each earlier unit test runs on the change.
ECO_UNITS := $(ECO)/units
.PHONY: test-units-busy

# $(1) root, $(2) folder of the RTL and model, $(3) folder of the benches
define unit_root
	rm -rf $(1)
	mkdir -p $(1)/build
	ln -s $(2)/rtl $(1)/rtl
	ln -s $(2)/model $(1)/model
	ln -s $(3)/tb $(1)/tb
	for folder in tests tools; do ln -s $(CURDIR)/$$folder $(1)/$$folder; done
endef

test-units-busy: $(ECO_SRC)/rtl/tqr_stream_in.sv
	$(call unit_root,$(ECO_UNITS),$(abspath $(ECO_SRC)),$(abspath $(ECO_SRC)))
	cd $(ECO_UNITS) && tests/unit/run_fp_units.sh
	cd $(ECO_UNITS) && tests/unit/run_slice_unit.sh
	cd $(ECO_UNITS) && tests/unit/run_io_units.sh
	cd $(ECO_UNITS) && tests/unit/run_engine_smoke.sh

# The patched unit bench of the input port on release 1.1's RTL, which holds the configuration
bad-inputs: bad-units-busy
.PHONY: bad-units-busy
bad-units-busy: $(ECO_SRC)/rtl/tqr_stream_in.sv
	$(call unit_root,$(BAD)/units_busy/root,$(CURDIR),$(abspath $(ECO_SRC)))
	$(EXPECT_FAILURE) "unit bench of the input port on release 1.1" "stream stalled with [0-9]+ beats left" \
	    $(BAD)/units_busy/check.log env SEEDS=1 $(BAD)/units_busy/root/tests/unit/run_io_units.sh
