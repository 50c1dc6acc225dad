# Khaki-MMA build

SHELL := /bin/bash

include tools/tools.mk
-include flow/top/top.mk
-include flow/eco/eco.mk

TILE_BUILD := build/tile
TILE_RTL := rtl/mma_pkg.sv rtl/mma_clock_gate.sv rtl/mma_pe.sv rtl/mma_tile.sv
TILE_SDC := constraints/mma_tile.sdc
TILE_SETUP := flow/tile/settings.tcl flow/tile/setup.tcl $(TILE_SDC) tools/layout_options.tcl
TILE_VIEWS := $(TILE_BUILD)/views
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-global-route tile-route \
	tile-eco tile-final tile-gds tile-views tile-image tile-early tile-equivalence FORCE

tile: tile-gds tile-views tile-image

# Stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the hashes of its inputs and is rewritten only when one of
# them differs, so a file that is only touched, or a stage that writes the
# same database again, leaves everything after it as it is.
STAMPS := $(TILE_BUILD)/stamps

$(STAMPS)/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Tile synthesis
tile-synth: $(TILE_BUILD)/1_synth/mma_tile.v

$(STAMPS)/1_synth: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl

$(TILE_BUILD)/1_synth/mma_tile.v: $(STAMPS)/1_synth
	mkdir -p $(@D)
	$(call synthesize,mma_tile,$(@D),$(TILE_RTL),$(TILE_SDC),mma_pe)

# Tile layout, one database a stage
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-cts: $(TILE_BUILD)/5_cts.odb
tile-global-route: $(TILE_BUILD)/5_1_grt.odb
tile-route: $(TILE_BUILD)/5_2_route.odb
tile-eco: $(TILE_BUILD)/5_3_eco.odb
tile-final: $(TILE_BUILD)/6_final.odb

$(STAMPS)/2_floorplan: $(TILE_BUILD)/1_synth/mma_tile.v flow/tile/floorplan.tcl \
	flow/tile/report_floorplan.tcl flow/scan_swap.tcl $(TILE_SETUP)
$(STAMPS)/3_pdn: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_SETUP)
$(STAMPS)/4_place: $(TILE_BUILD)/3_pdn.odb flow/tile/place.tcl flow/tile/regions.tcl \
	flow/tile/scan_stitch.tcl flow/tile/report_timing.tcl $(TILE_SETUP)
$(STAMPS)/5_cts: $(TILE_BUILD)/4_place.odb flow/tile/cts.tcl flow/tile/report_timing.tcl $(TILE_SETUP)
$(STAMPS)/5_1_grt: $(TILE_BUILD)/5_cts.odb flow/tile/global_route.tcl flow/tile/report_timing.tcl $(TILE_SETUP)
$(STAMPS)/5_2_route: $(TILE_BUILD)/5_1_grt.odb flow/tile/detailed_route.tcl $(TILE_SETUP)
$(STAMPS)/5_3_eco: $(TILE_BUILD)/5_2_route.odb flow/tile/eco.tcl $(TILE_SETUP)
$(STAMPS)/6_final: $(TILE_BUILD)/5_3_eco.odb flow/tile/final.tcl flow/tile/report_timing.tcl $(TILE_SETUP)

$(TILE_BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call layout,flow/tile/floorplan.tcl,$(TILE_BUILD)/2_floorplan.log)

$(TILE_BUILD)/3_pdn.odb: $(STAMPS)/3_pdn
	$(call layout,flow/tile/pdn.tcl,$(TILE_BUILD)/3_pdn.log)

$(TILE_BUILD)/4_place.odb: $(STAMPS)/4_place
	$(call layout,flow/tile/place.tcl,$(TILE_BUILD)/4_place.log)

$(TILE_BUILD)/5_cts.odb: $(STAMPS)/5_cts
	$(call layout,flow/tile/cts.tcl,$(TILE_BUILD)/5_cts.log)

$(TILE_BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call layout,flow/tile/global_route.tcl,$(TILE_BUILD)/5_1_grt.log)

$(TILE_BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call layout,flow/tile/detailed_route.tcl,$(TILE_BUILD)/5_2_route.log)

$(TILE_BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call layout,flow/tile/eco.tcl,$(TILE_BUILD)/5_3_eco.log)

# The final stage also writes 6_final.def, 6_final.v and 6_final.spef.
$(TILE_BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call layout,flow/tile/final.tcl,$(TILE_BUILD)/6_final.log)

# GDS, the routed DEF with the kit's cell layouts
tile-gds: $(TILE_BUILD)/6_final.gds

$(STAMPS)/gds: $(TILE_BUILD)/6_final.odb flow/tile/gds.py

$(TILE_BUILD)/6_final.gds: $(STAMPS)/gds
	klayout -zz -r flow/tile/gds.py -rd routed=$(TILE_BUILD)/6_final.def -rd out=$@ \
		-rd tech=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(ASAP7_LEFS)" -rd cells="$(ASAP7_GDS)" \
		> $(TILE_BUILD)/gds.log 2>&1

# Views for the top: abstract, and Liberty and SPEF a corner, each corner and
# mode in a session of its own. The functional views are released and read by
# the top's views and the checks, and the flow mode's by the top's synthesis
# and layout.
TILE_CORNERS := ss tt ff
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/mma_tile_$(corner).lib)
TILE_FLOW_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/mma_tile_flow_$(corner).lib)
tile-views: $(TILE_VIEWS)/mma_tile.lef $(TILE_LIBS) $(TILE_FLOW_LIBS)

$(STAMPS)/abstract: $(TILE_BUILD)/6_final.odb flow/tile/abstract.tcl flow/abstract_antenna.tcl flow/tile/settings.tcl
$(STAMPS)/view: $(TILE_BUILD)/6_final.odb flow/tile/views.tcl flow/tile/settings.tcl $(TILE_SDC)

$(TILE_VIEWS)/mma_tile.lef: $(STAMPS)/abstract
	$(call layout,flow/tile/abstract.tcl,$(TILE_BUILD)/abstract.log)

$(TILE_VIEWS)/mma_tile_%.lib: $(STAMPS)/view
	VIEW_CORNER=$* $(call layout,flow/tile/views.tcl,$(TILE_BUILD)/views_$*.log)

$(TILE_VIEWS)/mma_tile_flow_%.lib: $(STAMPS)/view
	VIEW_CORNER=$* VIEW_MODE=flow $(call layout,flow/tile/views.tcl,$(TILE_BUILD)/views_flow_$*.log)

# Layout pictures
tile-image: doc/images/mma_tile_placed.png doc/images/mma_tile_routed.png

$(STAMPS)/image_placed: $(TILE_BUILD)/4_place.odb flow/tile/image.tcl
$(STAMPS)/image_routed: $(TILE_BUILD)/6_final.odb flow/tile/image.tcl

doc/images/mma_tile_%.png: $(STAMPS)/image_%
	mkdir -p $(@D)
	IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/image.tcl \
		> $(TILE_BUILD)/image_$*.log 2>&1

# Equivalence of the placed tile with its RTL
tile-equivalence: $(TILE_BUILD)/equivalence/eq.log

$(STAMPS)/equivalence: $(TILE_BUILD)/4_place.odb $(TILE_RTL) flow/tile/equivalence_netlist.tcl

$(TILE_BUILD)/equivalence/eq.log: $(STAMPS)/equivalence
	rm -rf $(TILE_BUILD)/equivalence
	mkdir -p $(TILE_BUILD)/equivalence/in
	$(call layout,flow/tile/equivalence_netlist.tcl,$(TILE_BUILD)/equivalence/netlist.log)
	$(call reference,mma_tile,$(TILE_BUILD)/equivalence,$(TILE_RTL))
	cp -r $(TILE_BUILD)/1_synth/stages $(TILE_BUILD)/equivalence/in/stages
	$(call equivalence_job,mma_tile,core_clk,$(TILE_BUILD)/equivalence)
	$(call equivalence,$(TILE_BUILD)/equivalence)

# Early sign-off of the placed tile
tile-early: $(TILE_BUILD)/4_place.odb
	signoff run signoff/mma_tile.toml --early $(TILE_BUILD)/4_place.def

# Released views
# LEF and Liberty of both levels, each with a first line that names the script
# that wrote it and the layout's commit, the last one of the layout's inputs.
# The commit is kept in a stamp that changes only with it, so the views are
# written again after a new commit of the inputs even where the layout stays.
RELEASE := build/release
RELEASE_COMMIT := $(RELEASE)/.layout_commit
# The ECO's own scripts are no input of the 1.0 layout.
LAYOUT_INPUTS := rtl constraints flow tools ':(exclude)flow/eco'
TILE_RELEASE := $(RELEASE)/mma_tile.lef $(foreach corner,$(TILE_CORNERS),$(RELEASE)/mma_tile_$(corner).lib)
TOP_RELEASE := $(RELEASE)/khaki_mma.lef $(foreach corner,$(TOP_CORNERS),$(RELEASE)/khaki_mma_$(corner).lib)

.PHONY: release release-tile release-top release-views

release: release-tile release-top
release-tile: $(TILE_RELEASE)
release-top: $(TOP_RELEASE)

$(RELEASE_COMMIT): FORCE
	@mkdir -p $(@D)
	@git log -1 --format=%h -- $(LAYOUT_INPUTS) > $@.new && test -s $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE)/mma_tile.lef: $(TILE_VIEWS)/mma_tile.lef $(RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(RELEASE_COMMIT))" flow/tile/abstract.tcl "mma_tile abstract"

$(RELEASE)/mma_tile_%.lib: $(TILE_VIEWS)/mma_tile_%.lib $(RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(RELEASE_COMMIT))" flow/tile/views.tcl "mma_tile functional timing view at $*"

$(RELEASE)/khaki_mma.lef: $(TOP_BUILD)/views/khaki_mma.lef $(RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(RELEASE_COMMIT))" flow/top/abstract.tcl "khaki_mma abstract"

$(RELEASE)/khaki_mma_%.lib: $(TOP_BUILD)/views/khaki_mma_%.lib $(RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(RELEASE_COMMIT))" flow/top/views.tcl "khaki_mma functional timing view at $*"

# The committed copies, which the sign-off compares with those just built
release-views: $(TILE_RELEASE) $(TOP_RELEASE)
	mkdir -p views
	cp $^ views/

# Sign-off of both levels, tile first, then the project's own checks.
# CHECK_LEVEL = eco holds the checks to the release 1.2 top, which the ECO
# made from the 1.0 top, and 1.0 holds them to the 1.0 top.
CHECK_LEVEL ?= eco
ifeq ($(CHECK_LEVEL),eco)
CHECK_TOP := $(ECO_BUILD)
CHECK_TOP_TARGETS := eco
CHECK_TOP_SIGNOFF := build/signoff/khaki_mma_eco
CHECK_DESIGN := designs/khaki_mma_eco.json
CHECKS := build/checks_eco
else ifeq ($(CHECK_LEVEL),1.0)
CHECK_TOP := $(TOP_BUILD)
CHECK_TOP_TARGETS := top-final top-views
CHECK_TOP_SIGNOFF := build/signoff/khaki_mma
CHECK_DESIGN := designs/khaki_mma.json
CHECKS := build/checks
else
$(error CHECK_LEVEL is $(CHECK_LEVEL), and must be eco or 1.0)
endif
TOP_FINAL := $(CHECK_TOP)/6_final
TILE_FINAL := $(TILE_BUILD)/6_final

.PHONY: signoff signoff-tile signoff-top checks handoff

# The top reads the tile's views, which its rules find when make starts, so
# the tile is built in a make of its own first. The tile's sign-off run and
# the top's layout then go side by side. The checks run even where a sign-off
# run fails, so that one pass gives every verdict, and the status comes last.
signoff:
	$(MAKE) tile
	status=0; \
	$(MAKE) -j2 signoff-eco || status=1; \
	$(MAKE) -k checks CHECK_LEVEL=eco || status=1; \
	exit $$status

# The 1.0 top's own sign-off, kept for its record: release 1.0 is superseded
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) tile
	status=0; \
	$(MAKE) -j2 signoff-top || status=1; \
	$(MAKE) -k checks CHECK_LEVEL=1.0 || status=1; \
	exit $$status

# Each whole run records its figures in runs/signoff.csv. SIGNOFF_RELEASE =
# --release applies the release bars, under which nothing may stay open. A
# release run compares its figures with the record and cannot write it, so
# the record comes from an earlier whole run.
SIGNOFF_RELEASE ?=
SIGNOFF_RECORD ?= $(if $(SIGNOFF_RELEASE),,--record)

signoff-tile: tile $(TILE_RELEASE)
	signoff run signoff/mma_tile.toml -j 8 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/mma_tile \
		2>&1 | tee build/signoff_mma_tile.log; exit $${PIPESTATUS[0]}

signoff-top: signoff-tile top-final $(TOP_RELEASE)
	python3 scripts/power_sources.py build/top/power_sources.csv > signoff/khaki_mma.sources.toml
	signoff run signoff/khaki_mma.toml -j 8 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/khaki_mma \
		2>&1 | tee build/signoff_khaki_mma.log; exit $${PIPESTATUS[0]}

# The ECO's top, from the routed 1.0 top
signoff-eco: signoff-tile eco $(ECO_RELEASE)
	python3 scripts/power_sources.py build/top/power_sources.csv > signoff/khaki_mma.sources.toml
	signoff run signoff/khaki_mma_eco.toml -j 8 $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out build/signoff/khaki_mma_eco \
		2>&1 | tee build/signoff_khaki_mma_eco.log; exit $${PIPESTATUS[0]}

# The hand-off SDCs are written and checked on the final layouts in a folder
# of the checks' own, apart from the hand-off's.
CHECKS_SDC := $(CHECKS)/handoff_sdc
CHECKS_SDC_RUN = HANDOFF_DIR=$(CHECKS_SDC) HANDOFF_WORK=$(CHECKS_SDC)/work CHECK_WORK=$(CHECKS_SDC)/check \
	TOP_DB=$(TOP_FINAL).def TOP_SPEF=$(TOP_FINAL).spef TILE_DB=$(TILE_FINAL).def TILE_SPEF=$(TILE_FINAL).spef \
	TILE_VIEWS=$(TILE_VIEWS) openroad -no_init -threads 4 -no_splash -exit

# Each check is a target of its own, so that make -k runs every one of them
# after a failure and still ends with an error.
CHECK_TARGETS := check-expected check-resets check-scan check-vt check-flat check-scan-enable check-insertion \
	check-liberty check-abstract check-handoff-sdc check-crossings check-floorplan-final check-glitch
.PHONY: $(CHECK_TARGETS)

checks: $(CHECK_TARGETS)

check-expected:
	scripts/expect_failures

check-resets:
	scripts/reset_unknowns $(CHECK_DESIGN)

check-scan: tile $(CHECK_TOP_TARGETS)
	scripts/scan_shift_sim mma_tile $(TILE_FINAL).v
	scripts/scan_shift_sim khaki_mma $(TOP_FINAL).v $(TILE_FINAL).v

check-vt: tile $(CHECK_TOP_TARGETS)
	tclsh scripts/vt_share.tcl mma_tile $(TILE_FINAL).v khaki_mma $(TOP_FINAL).v

# Each corner's whole report stays in its log, for the run record's tables.
check-flat: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	status=0; for corner in SS FF; do \
		CORNER=$$corner TOP_NETLIST=$(TOP_FINAL).v TILE_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TOP_FINAL).spef \
		TILE_SPEF=$(TILE_FINAL).spef SDC=constraints/khaki_mma.sdc sta -no_init -no_splash -exit scripts/flat_timing.tcl \
		> $(CHECKS)/flat_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|FLAT) ' $(CHECKS)/flat_$$corner.log || { echo "FLAT FAIL $$corner: no verdict"; status=1; }; \
	done; exit $$status

# scan_enable's paths in shift mode, flat, with the worst of each check in
# the log for the README
check-scan-enable: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	status=0; for corner in SS FF; do \
		CORNER=$$corner TOP_NETLIST=$(TOP_FINAL).v TILE_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TOP_FINAL).spef \
		TILE_SPEF=$(TILE_FINAL).spef SDC=constraints/khaki_mma.sdc sta -no_init -no_splash -exit scripts/scan_enable_timing.tcl \
		> $(CHECKS)/scan_enable_$$corner.log 2>&1 || status=1; \
		grep -E '^(FAIL|PASS|SCAN_ENABLE) ' $(CHECKS)/scan_enable_$$corner.log \
			|| { echo "SCAN_ENABLE FAIL $$corner: no verdict"; status=1; }; \
		grep -q "^SCAN_ENABLE PASS $$corner" $(CHECKS)/scan_enable_$$corner.log || status=1; \
	done; exit $$status

check-insertion: tile $(CHECK_TOP_TARGETS)
	status=0; for corner in SS FF; do \
		CORNER=$$corner TOP_NETLIST=$(TOP_FINAL).v TILE_NETLIST=$(TILE_FINAL).v TOP_SPEF=$(TOP_FINAL).spef \
		TILE_SPEF=$(TILE_FINAL).spef SDC=constraints/khaki_mma.sdc sta -no_init -exit scripts/insertion_delay.tcl || status=1; \
	done; exit $$status

# The floorplan targets held against the final layouts, where CI holds them
# against the placed ones
FLOORPLAN_RUN = openroad -no_init -threads 4 -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-final: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	status=0; \
	LEVEL=mma_tile DEF=$(TILE_FINAL).def SETTINGS=flow/tile/settings.tcl \
		$(FLOORPLAN_RUN) > $(CHECKS)/floorplan_mma_tile.log 2>&1 || status=1; \
	LEVEL=khaki_mma DEF=$(TOP_FINAL).def SETTINGS=flow/top/settings.tcl EXTRA_LEFS=$(TILE_VIEWS)/mma_tile.lef \
		$(FLOORPLAN_RUN) > $(CHECKS)/floorplan_khaki_mma.log 2>&1 || status=1; \
	grep -h -E '^(FAIL|FLOORPLAN) ' $(CHECKS)/floorplan_mma_tile.log $(CHECKS)/floorplan_khaki_mma.log; \
	exit $$status

check-liberty: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL).spef VIEW_DIR=$(CHECK_TOP)/views LIBERTY_WORK=$(CHECKS)/liberty \
		$(call layout,scripts/check_liberty.tcl,$(CHECKS)/liberty.log); \
		status=$$?; grep -E '^(PASS|FAIL|LIBERTY)' $(CHECKS)/liberty.log | grep -E '^(FAIL|LIBERTY)'; exit $$status

# Crossings of the tile grid on the layout and SS extraction that sign-off
# read, then the same check on a copy with one span buffer moved and cut
# down, which must fail
CROSSINGS_RUN = CROSSINGS_DEF=$(CHECK_TOP_SIGNOFF)/layout/final.def \
	CROSSINGS_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef

check-crossings: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	$(CROSSINGS_RUN) openroad -no_init -threads 4 -no_splash -exit scripts/check_crossings.tcl \
		> $(CHECKS)/crossings.log 2>&1; status=$$?; \
	grep -E '^(FAIL|NOTE|CROSSINGS)' $(CHECKS)/crossings.log; \
	$(CROSSINGS_RUN) CROSSINGS_LOG=$(CHECKS)/crossings.log CROSSINGS_WORK=$(CHECKS)/crossings_bad \
		scripts/crossings_bad_input || status=1; \
	exit $$status

# Coupled glitch on every net into a clock or an asynchronous set or reset
# pin, at both levels and at SS and FF, on sign-off's netlists and
# extraction, then the same check with one reset net coupled 50 times as
# strongly, which must fail
GLITCH_RUN = GLITCH_NETLIST_TOP=$(CHECK_TOP_SIGNOFF)/layout/final.v \
	GLITCH_SPEF_TOP_SS=$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef GLITCH_SPEF_TOP_FF=$(CHECK_TOP_SIGNOFF)/parasitics/FF.spef

check-glitch: tile $(CHECK_TOP_TARGETS)
	mkdir -p $(CHECKS)
	$(GLITCH_RUN) GLITCH_WORK=$(CHECKS)/glitch sta -no_init -exit scripts/check_glitch.tcl > $(CHECKS)/glitch.log 2>&1; \
		status=$$?; grep -E '^(FAIL|FAULT|VICTIMS|GLITCH)' $(CHECKS)/glitch.log; \
	$(GLITCH_RUN) GLITCH_GOOD_LOG=$(CHECKS)/glitch/khaki_mma_SS.log GLITCH_BAD_WORK=$(CHECKS)/glitch_bad \
		scripts/glitch_bad_input || status=1; \
	exit $$status

# Holding resistance of every cell that drives a net of the glitch check,
# from the kit's transistor models (outside the checks, since it takes a
# few minutes and its table is kept in scripts/)
GLITCH_DRIVERS := $(foreach cell,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24 \
	ICGx4 ICGx8DC TIEHIx1 TIELOx1,$(cell)_ASAP7_75t_L) \
	$(foreach cell,BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx12f BUFx16f ICGx6p67DC ICGx8DC INVx1 DFFASRHQNx1,$(cell)_ASAP7_75t_SL) \
	$(foreach cell,BUFx4 BUFx8 BUFx12f,$(cell)_ASAP7_75t_R)

.PHONY: holding-table
holding-table:
	mkdir -p $(CHECKS)
	HOLDING_JOBS=4 scripts/holding_resistance $(CHECKS)/holding $(GLITCH_DRIVERS) > $(CHECKS)/holding_resistance.tsv
	mv $(CHECKS)/holding_resistance.tsv scripts/holding_resistance.tsv

check-abstract: tile $(CHECK_TOP_TARGETS)
	tclsh scripts/check_abstract.tcl mma_tile $(TILE_VIEWS)/mma_tile.lef $(TILE_FINAL).def $(TILE_FINAL).v \
		$(TILE_LIBS) $(TILE_FLOW_LIBS)
	tclsh scripts/check_abstract.tcl khaki_mma $(CHECK_TOP)/views/khaki_mma.lef $(TOP_FINAL).def $(TOP_FINAL).v \
		$(foreach corner,$(TOP_CORNERS),$(CHECK_TOP)/views/khaki_mma_$(corner).lib)

check-handoff-sdc: tile $(CHECK_TOP_TARGETS)
	rm -rf $(CHECKS_SDC)
	mkdir -p $(CHECKS_SDC)
	$(CHECKS_SDC_RUN) scripts/handoff_sdc.tcl > $(CHECKS_SDC)/handoff_sdc.log 2>&1 || \
		{ tail -5 $(CHECKS_SDC)/handoff_sdc.log; exit 1; }
	$(CHECKS_SDC_RUN) scripts/check_handoff_sdc.tcl > $(CHECKS_SDC)/check.txt 2>&1; \
		status=$$?; tail -3 $(CHECKS_SDC)/check.txt; exit $$status

# Hand-off views for chip integration, a folder a level: GDS, LEF, Liberty,
# netlist, SPEF, SDC, the abstract check's report and a manifest. TILE_RUN and
# TOP_RUN name the run records that the final databases came from.
HANDOFF := build/handoff
HANDOFF_CORNERS := ss tt ff
TILE_RUN ?=
TOP_RUN ?=

# Plain SDC files a mode and corner for both levels, with the mean clock
# arrivals that the project's SDC takes from the layout resolved to numbers,
# and a check that they time both layouts as the project's SDC does
HANDOFF_SDC_RUN = HANDOFF_DIR=$(HANDOFF) TOP_DB=$(TOP_FINAL).def TOP_SPEF=$(TOP_FINAL).spef \
	openroad -no_init -threads 4 -no_splash -exit

# LEF and Liberty come from the released views, those of 1.2 for the top.
# Releases 1.0 and 1.1 answer a refused ring access as done under a core
# reset, so they are superseded and not handed off.
HANDOFF_TOP_RELEASE := $(ECO_RELEASE_DIR)
HANDOFF_TOP_VIEWS := $(ECO_RELEASE)
HANDOFF_TOP_GDS := eco-gds

# $(call handoff_views,LEVEL,FINAL,RELEASE)
define handoff_views
mkdir -p $(HANDOFF)/$(1)
cp $(2).gds $(HANDOFF)/$(1)/$(1).gds
cp $(2).v $(HANDOFF)/$(1)/$(1).v
cp $(2).spef $(HANDOFF)/$(1)/$(1).spef
cp $(3)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
endef

# $(call handoff_check,LEVEL,FINAL,RUN)
define handoff_check
tclsh scripts/check_abstract.tcl $(1) $(HANDOFF)/$(1)/$(1).lef $(2).def $(HANDOFF)/$(1)/$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) > $(HANDOFF)/$(1)/abstract_check.txt; \
	status=$$?; cat $(HANDOFF)/$(1)/abstract_check.txt; exit $$status
python3 scripts/handoff_manifest.py $(1) $(HANDOFF)/$(1) --database $(2).odb --gds-log $(dir $(2))gds.log --run "$(3)"
endef

handoff: tile-gds $(HANDOFF_TOP_GDS) $(TILE_RELEASE) $(HANDOFF_TOP_VIEWS)
	test "$(CHECK_LEVEL)" = eco || { echo "handoff: release 1.0 is superseded and not handed off"; exit 1; }
	rm -rf $(HANDOFF)
	$(call handoff_views,mma_tile,$(TILE_FINAL),$(RELEASE))
	$(call handoff_views,khaki_mma,$(TOP_FINAL),$(HANDOFF_TOP_RELEASE))
	$(HANDOFF_SDC_RUN) scripts/handoff_sdc.tcl > $(HANDOFF)/handoff_sdc.log 2>&1
	$(HANDOFF_SDC_RUN) scripts/check_handoff_sdc.tcl > $(HANDOFF)/handoff_sdc_check.txt 2>&1; \
		status=$$?; tail -3 $(HANDOFF)/handoff_sdc_check.txt; exit $$status
	$(call handoff_check,mma_tile,$(TILE_FINAL),$(TILE_RUN))
	$(call handoff_check,khaki_mma,$(TOP_FINAL),$(TOP_RUN))
