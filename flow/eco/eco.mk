# Release 1.2 as an ECO on the routed 1.0 top: the error log's slot field of
# 1.1, and the refusal of a ring access kept through a core reset

ECO_BUILD := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := rtl tb model tests

.PHONY: eco-src

# The patched copy of the RTL, testbench, models and cases
eco-src: $(ECO_BUILD)/src/.applied

$(ECO_BUILD)/src/.applied: $(ECO_PATCHES) $(shell find $(ECO_TREE) -type f)
	rm -rf $(ECO_BUILD)/src
	mkdir -p $(ECO_BUILD)/src
	cp -r $(ECO_TREE) $(ECO_BUILD)/src/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_BUILD)/src -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, with the 1.0 top's script and settings, for
# the logical change and the equivalence check only
ECO_RTL := $(patsubst %,$(ECO_BUILD)/src/%,$(TOP_RTL))

$(ECO_BUILD)/1_synth/khaki_mma.v: $(ECO_BUILD)/src/.applied $(TOP_SDC) tools/synth.tcl $(TOP_VIEW_STAMP)
	mkdir -p $(@D)
	SYNTH_BLACKBOX=mma_tile SYNTH_MACRO_LIBS="$(TOP_SRAM_LIBS) $(filter %_ss.lib,$(TOP_TILE_VIEWS))" \
		$(call synthesize,khaki_mma,$(@D),$(ECO_RTL),$(TOP_SDC),$(TOP_UNITS))

# The logical change against the released layout
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/1_synth/khaki_mma.v $(TOP_BUILD)/1_synth/khaki_mma.v $(TOP_BUILD)/6_final.odb \
		flow/eco/derive.py eco/changed_registers
	python3 flow/eco/derive.py $< $(TOP_BUILD)/1_synth/khaki_mma.v $(TOP_BUILD)/6_final.v $@ $(ECO_BUILD)/patch.rst \
		eco/changed_registers

# The ECO on the routed 1.0 top, then its final database, GDS and views,
# by the top's own final, GDS and view scripts
eco_layout = TOP_BUILD_DIR=$(ECO_BUILD) $(call layout,$(1),$(2))

.PHONY: eco eco-route eco-final eco-gds eco-views eco-image
eco: eco-final eco-gds eco-views
eco-route: $(ECO_BUILD)/5_3_eco.odb
eco-final: $(ECO_BUILD)/6_final.odb
eco-gds: $(ECO_BUILD)/6_final.gds

$(ECO_BUILD)/5_3_eco.odb: $(ECO_BUILD)/patch.tcl $(TOP_BUILD)/6_final.odb flow/eco/eco.tcl flow/eco/settings.tcl flow/top/glitch_rules.tcl \
		$(TOP_SETUP)
	cp $(TOP_BUILD)/3_6_detail_place.spans $(ECO_BUILD)/3_6_detail_place.spans
	$(call eco_layout,flow/eco/eco.tcl,$(ECO_BUILD)/5_3_eco.log)

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_3_eco.odb flow/top/final.tcl $(TOP_SETUP)
	$(call eco_layout,flow/top/final.tcl,$(ECO_BUILD)/6_final.log)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/top/gds.py
	klayout -zz -r flow/top/gds.py -rd routed=$(ECO_BUILD)/6_final.def -rd out=$@ \
		-rd tech=$(ASAP7)/KLayout/asap7.lyt \
		-rd lefs="$(ASAP7_LEFS) $(TOP_SRAM_LEFS) $(CURDIR)/build/tile/views/mma_tile.lef" \
		-rd cells="$(ASAP7_GDS) $(CURDIR)/build/tile/6_final.gds" -rd abstract="fakeram*" \
		> $(ECO_BUILD)/gds.log 2>&1

eco-views: $(ECO_BUILD)/views/khaki_mma.lef $(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/views/khaki_mma_$(corner).lib)

$(ECO_BUILD)/views/khaki_mma.lef: $(ECO_BUILD)/6_final.odb flow/top/abstract.tcl flow/abstract_antenna.tcl \
		$(TOP_SETUP) $(TOP_VIEW_STAMP)
	$(call eco_layout,flow/top/abstract.tcl,$(ECO_BUILD)/abstract.log)

$(ECO_BUILD)/views/khaki_mma_%.lib: $(ECO_BUILD)/6_final.odb flow/top/views.tcl flow/top/settings.tcl $(TOP_SDC) \
		$(TOP_FUNC_VIEW_STAMP)
	VIEW_CORNER=$* $(call eco_layout,flow/top/views.tcl,$(ECO_BUILD)/views_$*.log)

eco-image: doc/images/khaki_mma_eco_routed.png

doc/images/khaki_mma_eco_routed.png: $(ECO_BUILD)/6_final.odb flow/eco/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(CURDIR)/$(ECO_BUILD)/6_final.def PICTURE_FILE=$(CURDIR)/$@ PICTURE_CHANGE=$(CURDIR)/$(ECO_BUILD)/eco_change.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# Release 1.2 views, each with a first line that names its script and the
# commit of the layout's inputs
ECO_RELEASE_DIR := build/release/1.2
ECO_RELEASE_COMMIT := $(ECO_RELEASE_DIR)/.layout_commit
ECO_RELEASE := $(ECO_RELEASE_DIR)/khaki_mma.lef $(foreach corner,$(TOP_CORNERS),$(ECO_RELEASE_DIR)/khaki_mma_$(corner).lib)

.PHONY: release-eco release-views-eco
release-eco: $(ECO_RELEASE)

$(ECO_RELEASE_COMMIT): FORCE
	@mkdir -p $(@D)
	@git log -1 --format=%h -- rtl constraints flow tools eco/*_rtl.patch eco/changed_registers > $@.new && test -s $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RELEASE_DIR)/khaki_mma.lef: $(ECO_BUILD)/views/khaki_mma.lef $(ECO_RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(ECO_RELEASE_COMMIT))" flow/top/abstract.tcl "khaki_mma release 1.2 abstract"

$(ECO_RELEASE_DIR)/khaki_mma_%.lib: $(ECO_BUILD)/views/khaki_mma_%.lib $(ECO_RELEASE_COMMIT) scripts/release_view
	scripts/release_view $< $@ "$$(cat $(ECO_RELEASE_COMMIT))" flow/top/views.tcl \
		"khaki_mma release 1.2 functional timing view at $*"

# The committed copies, which the ECO's sign-off compares with those just built
release-views-eco: $(ECO_RELEASE)
	mkdir -p views/1.2
	cp $^ views/1.2/
