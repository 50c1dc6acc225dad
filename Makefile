# Khaki-MMA build

include tools/tools.mk
-include flow/top/top.mk

TILE_BUILD := build/tile
TILE_RTL := rtl/mma_pkg.sv rtl/mma_clock_gate.sv rtl/mma_pe.sv rtl/mma_tile.sv
TILE_SDC := constraints/mma_tile.sdc
TILE_SETUP := flow/tile/settings.tcl flow/tile/setup.tcl $(TILE_SDC)

.PHONY: tile tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-image tile-early tile-equivalence

tile: tile-place tile-image

# Tile synthesis
tile-synth: $(TILE_BUILD)/1_synth/mma_tile.v

$(TILE_BUILD)/1_synth/mma_tile.v: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	$(call synthesize,mma_tile,$(@D),$(TILE_RTL),$(TILE_SDC),mma_pe)

# Tile layout, one database a stage
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-pdn: $(TILE_BUILD)/3_pdn.odb
tile-place: $(TILE_BUILD)/4_place.odb
tile-cts: $(TILE_BUILD)/5_cts.odb

$(TILE_BUILD)/2_floorplan.odb: $(TILE_BUILD)/1_synth/mma_tile.v flow/tile/floorplan.tcl \
		flow/tile/report_floorplan.tcl flow/scan_swap.tcl $(TILE_SETUP)
	$(call layout,flow/tile/floorplan.tcl,$(TILE_BUILD)/2_floorplan.log)

$(TILE_BUILD)/3_pdn.odb: $(TILE_BUILD)/2_floorplan.odb flow/tile/pdn.tcl $(TILE_SETUP)
	$(call layout,flow/tile/pdn.tcl,$(TILE_BUILD)/3_pdn.log)

$(TILE_BUILD)/4_place.odb: $(TILE_BUILD)/3_pdn.odb flow/tile/place.tcl flow/tile/regions.tcl \
		flow/tile/report_timing.tcl flow/scan_stitch.tcl $(TILE_SETUP)
	$(call layout,flow/tile/place.tcl,$(TILE_BUILD)/4_place.log)

$(TILE_BUILD)/5_cts.odb: $(TILE_BUILD)/4_place.odb flow/tile/cts.tcl flow/tile/report_timing.tcl $(TILE_SETUP)
	$(call layout,flow/tile/cts.tcl,$(TILE_BUILD)/5_cts.log)

# Layout picture
tile-image: doc/images/mma_tile_placed.png

doc/images/mma_tile_placed.png: $(TILE_BUILD)/4_place.odb flow/tile/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/tile/image.tcl > $(TILE_BUILD)/image.log 2>&1

# Equivalence of the placed tile with its RTL
tile-equivalence: $(TILE_BUILD)/equivalence/eq.log

$(TILE_BUILD)/equivalence/eq.log: $(TILE_BUILD)/4_place.odb $(TILE_RTL) flow/tile/equivalence_netlist.tcl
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
