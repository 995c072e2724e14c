TOP_BUILD ?= build/top
OPENROAD ?= openroad

# tile views from the tile's own run; the outline stand-in serves for trying
# the floorplan without one (TOP_TILE_LEF=$(TOP_TILE_ABSTRACT) TOP_TILE_LIB=)
TOP_TILE_ABSTRACT = $(TOP_BUILD)/abstract/mce_tile.lef
TOP_TILE_LEF ?= build/mce_tile/final/mce_tile.lef
TOP_TILE_LIB ?= build/mce_tile/final/mce_tile_slow.lib

# synthesized top, with tiles and memories as macros
TOP_NETLIST ?= build/mce_top/synth/mce_top.v
TOP_MACRO_LEFS = $(kit)/lef/fakeram7_64x256.lef $(kit)/lef/fakeram7_64x28.lef $(TOP_TILE_LEF)
TOP_MACRO_LIBS = $(kit)/lib/NLDM/fakeram7_64x256.lib $(kit)/lib/NLDM/fakeram7_64x28.lib $(TOP_TILE_LIB)

TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_MACRO_LEFS="$(TOP_MACRO_LEFS)" TOP_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
  DESIGN=mce_top STAGE_DIR=$(TOP_BUILD) SDC_FILE=constraints/mce_top.func.sdc DONT_USE="$(flow_dont_use)"

build/mce_top/synth/mce_top.v: build/mce_top/synth.stamp ;
build/mce_tile/final/mce_tile.lef build/mce_tile/final/mce_tile_slow.lib build/mce_tile/final/mce_tile_fast.lib \
  build/mce_tile/final/mce_tile_typical.lib build/mce_tile/final/mce_tile.gds: build/mce_tile/final.stamp ;

# slow and fast views from the clock tree on, the memories' typical view at both
TOP_TILE_FAST_LIB ?= build/mce_tile/final/mce_tile_fast.lib
TOP_TILE_TYPICAL_LIB ?= build/mce_tile/final/mce_tile_typical.lib
TOP_TILE_GDS ?= build/mce_tile/final/mce_tile.gds
TOP_SRAM_LIBS = $(kit)/lib/NLDM/fakeram7_64x256.lib $(kit)/lib/NLDM/fakeram7_64x28.lib
TOP_CLOSING_ENV = $(TOP_ENV) TOP_SLOW_MACRO_LIBS="$(TOP_MACRO_LIBS)" TOP_FAST_MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_TILE_FAST_LIB)" \
  TOP_TYPICAL_MACRO_LIBS="$(TOP_SRAM_LIBS) $(TOP_TILE_TYPICAL_LIB)"
TOP_CLOSING_SCRIPTS = flow/top/read.tcl flow/top/settings.tcl flow/top/macro_power.tcl flow/top/closing.tcl flow/top/spines.tcl flow/common/checks.tcl $(PNR_HOOKS)

# the views that sign-off reads
TOP_FINAL ?= build/mce_top/final
TOP_FINAL_VIEWS = $(TOP_FINAL)/mce_top.def $(TOP_FINAL)/mce_top.v $(TOP_FINAL)/mce_top.gds
TOP_SPEF_CORNERS = slow typical fast

.PHONY: top-views top-routed-picture top-placed-picture top-abstract top-floorplan top-pdn top-pins top-place top-cts top-route top-droute top-eco top-slew top-final top-pictures

top-abstract: $(TOP_TILE_ABSTRACT)
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-pins: $(TOP_BUILD)/pins.odb
top-place: $(TOP_BUILD)/place.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/groute.odb
top-droute: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-slew: $(TOP_BUILD)/slew4.odb
top-final: $(TOP_FINAL_VIEWS) $(foreach corner,$(TOP_SPEF_CORNERS),$(TOP_FINAL)/mce_top_$(corner).spef)

# sign-off extracts the layout itself, so it needs the views alone
top-views: $(TOP_FINAL_VIEWS)
top-pictures: $(TOP_BUILD)/floorplan.png $(TOP_BUILD)/congestion.png

$(TOP_TILE_ABSTRACT): flow/top/abstract.tcl flow/tile/settings.tcl
	mkdir -p $(@D)
	TILE_ABSTRACT=$@ tclsh $<

# Each stage is redone when the content of its inputs changes: its digest
# covers its scripts and the digest of the stage before, and is only
# rewritten when that changes.
top_digest = @$(PYTHON) flow/common/digest.py $@ $(1) -- $(TOP_ENV)
top_common := flow/top/read.tcl flow/top/settings.tcl flow/top/macro_power.tcl flow/common/checks.tcl $(PNR_HOOKS)

$(TOP_BUILD)/floorplan.digest: $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	$(call top_digest,flow/top/floorplan.tcl $(top_common) $(TOP_NETLIST) $(TOP_TILE_LEF) $(TOP_TILE_LIB))

$(TOP_BUILD)/pdn.digest: $(TOP_BUILD)/floorplan.digest FORCE
	$(call top_digest,flow/top/pdn.tcl $(top_common) $<)

$(TOP_BUILD)/pins.digest: $(TOP_BUILD)/pdn.digest FORCE
	$(call top_digest,flow/top/pins.tcl $(top_common) $<)

$(TOP_BUILD)/place.digest: $(TOP_BUILD)/pins.digest FORCE
	$(call top_digest,flow/top/place.tcl flow/top/scan.tcl flow/top/spines.tcl flow/common/scan.tcl $(top_common) $<)

$(TOP_BUILD)/cts.digest: $(TOP_BUILD)/place.digest FORCE
	$(call top_digest,flow/top/cts.tcl $(TOP_CLOSING_SCRIPTS) $(TOP_TILE_FAST_LIB) $(TOP_TILE_TYPICAL_LIB) $<)

$(TOP_BUILD)/groute.digest: $(TOP_BUILD)/cts.digest FORCE
	$(call top_digest,flow/top/groute.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/route.digest: $(TOP_BUILD)/groute.digest FORCE
	$(call top_digest,flow/top/route.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/eco.digest: $(TOP_BUILD)/route.digest FORCE
	$(call top_digest,flow/top/eco.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/slew1.digest: $(TOP_BUILD)/eco.digest FORCE
	$(call top_digest,flow/top/slew.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/slew2.digest: $(TOP_BUILD)/slew1.digest FORCE
	$(call top_digest,flow/top/slew.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/slew3.digest: $(TOP_BUILD)/slew2.digest FORCE
	$(call top_digest,flow/top/slew.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/slew4.digest: $(TOP_BUILD)/slew3.digest FORCE
	$(call top_digest,flow/top/slew.tcl $(TOP_CLOSING_SCRIPTS) $<)

# The layout of record is an ECO on the layout of the packer of
# ECO_BASE_COMMIT: that packer's netlist is laid out by the stages above to
# the third slew round in a build folder of its own, and the release ECO
# then renames the writer tags' registers, puts in the tile release logic of
# this synthesis and routes the nets it touched.
# That packer is committed as flow/top/eco_base/mce_packer.sv, so that the
# layout rebuilds without the repository's history; `make eco-base-rtl`
# writes it again from ECO_BASE_COMMIT where the history is present.
ECO_BASE_COMMIT ?= 71d5bbc
ECO_BASE ?= build/eco_base
ECO_BASE_RTL = flow/top/eco_base/mce_packer.sv
eco_base_files = $(patsubst rtl/mce_packer.sv,$(ECO_BASE_RTL),$(call design_files,mce_top))

.PHONY: eco-base-rtl
eco-base-rtl:
	git show $(ECO_BASE_COMMIT):rtl/mce_packer.sv > $(ECO_BASE_RTL)

$(ECO_BASE)/synth/mce_top.v: $(ECO_BASE_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN=mce_top SYNTH_DIR=$(@D) SDC_FILE=constraints/mce_top.func.sdc RTL_FILES="$(eco_base_files)" \
		SLOW_LIBS="$(mce_top_libs)" DONT_USE="$(synth_dont_use)" BLACKBOXES="$(mce_top_boxes)" RESETS="$(mce_top_resets)" \
		THREADS=$(SYNTH_THREADS) $(call synthesize,$(@D))

.PHONY: top-eco-base top-patch top-clean top-spot
top-eco-base: $(ECO_BASE)/synth/mce_top.v
	$(MAKE) --no-print-directory TOP_BUILD=$(ECO_BASE)/top TOP_NETLIST=$(ECO_BASE)/synth/mce_top.v $(ECO_BASE)/top/slew3.odb

$(TOP_BUILD)/release_cone.tcl: flow/top/release_cone.py $(TOP_NETLIST)
	mkdir -p $(@D)
	$(PYTHON) $< $(TOP_NETLIST) $@

$(TOP_BUILD)/patch.digest: $(TOP_BUILD)/release_cone.tcl top-eco-base FORCE
	$(call top_digest,flow/top/patch.tcl $(TOP_CLOSING_SCRIPTS) $< $(ECO_BASE)/top/slew3.digest)

$(TOP_BUILD)/patch.odb: $(TOP_BUILD)/patch.digest
	$(TOP_CLOSING_ENV) PATCH_INPUT=$(ECO_BASE)/top/slew3.odb RELEASE_CONE=$(TOP_BUILD)/release_cone.tcl \
		$(call place_and_route,flow/top/patch.tcl,$(TOP_BUILD)/patch.log)
top-patch: $(TOP_BUILD)/patch.odb

# the router's markers routed again, and the drivers of slow pins quickened
$(TOP_BUILD)/clean.digest: $(TOP_BUILD)/patch.digest FORCE
	$(call top_digest,flow/top/clean.tcl flow/top/markers.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/clean.odb: $(TOP_BUILD)/clean.digest | $(TOP_BUILD)/patch.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/clean.tcl,$(TOP_BUILD)/clean.log)
top-clean: $(TOP_BUILD)/clean.odb

# repeaters for the last pins over the slew limit
$(TOP_BUILD)/spot.digest: $(TOP_BUILD)/clean.digest FORCE
	$(call top_digest,flow/top/spot.tcl flow/top/markers.tcl $(TOP_CLOSING_SCRIPTS) $<)

$(TOP_BUILD)/spot.odb: $(TOP_BUILD)/spot.digest | $(TOP_BUILD)/clean.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/spot.tcl,$(TOP_BUILD)/spot.log)
top-spot: $(TOP_BUILD)/spot.odb

$(TOP_BUILD)/final.digest: $(TOP_BUILD)/spot.digest FORCE
	$(call top_digest,flow/top/final.tcl $(TOP_CLOSING_SCRIPTS) $(TOP_TILE_GDS) $<)

# the digests that read the partition's views wait for them
$(TOP_BUILD)/floorplan.digest: | $(TOP_TILE_LEF) $(TOP_TILE_LIB)
$(TOP_BUILD)/cts.digest: | $(TOP_TILE_FAST_LIB) $(TOP_TILE_TYPICAL_LIB)
$(TOP_BUILD)/final.digest: | $(TOP_TILE_GDS)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	mkdir -p $(@D)
	$(TOP_ENV) $(call place_and_route,flow/top/floorplan.tcl,$(TOP_BUILD)/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.digest | $(TOP_BUILD)/floorplan.odb
	$(TOP_ENV) $(call place_and_route,flow/top/pdn.tcl,$(TOP_BUILD)/pdn.log)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.digest | $(TOP_BUILD)/pdn.odb
	$(TOP_ENV) $(call place_and_route,flow/top/pins.tcl,$(TOP_BUILD)/pins.log)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.digest | $(TOP_BUILD)/pins.odb
	$(TOP_ENV) $(call place_and_route,flow/top/place.tcl,$(TOP_BUILD)/place.log)

# clock tree, global and detailed route and the routed repair, each from the database of the one before
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest | $(TOP_BUILD)/place.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/cts.tcl,$(TOP_BUILD)/cts.log)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.digest | $(TOP_BUILD)/cts.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/groute.tcl,$(TOP_BUILD)/groute.log)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.digest | $(TOP_BUILD)/groute.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/route.tcl,$(TOP_BUILD)/route.log)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.digest | $(TOP_BUILD)/route.odb
	$(TOP_CLOSING_ENV) $(call place_and_route,flow/top/eco.tcl,$(TOP_BUILD)/eco.log)

# the last slew repair on the routed repair's layout, in four rounds
$(TOP_BUILD)/slew1.odb: $(TOP_BUILD)/slew1.digest | $(TOP_BUILD)/eco.odb
	$(TOP_CLOSING_ENV) SLEW_INPUT=eco SLEW_STAGE=slew1 $(call place_and_route,flow/top/slew.tcl,$(TOP_BUILD)/slew1.log)

$(TOP_BUILD)/slew2.odb: $(TOP_BUILD)/slew2.digest | $(TOP_BUILD)/slew1.odb
	$(TOP_CLOSING_ENV) SLEW_INPUT=slew1 SLEW_STAGE=slew2 $(call place_and_route,flow/top/slew.tcl,$(TOP_BUILD)/slew2.log)

$(TOP_BUILD)/slew3.odb: $(TOP_BUILD)/slew3.digest | $(TOP_BUILD)/slew2.odb
	$(TOP_CLOSING_ENV) SLEW_INPUT=slew2 SLEW_STAGE=slew3 $(call place_and_route,flow/top/slew.tcl,$(TOP_BUILD)/slew3.log)

$(TOP_BUILD)/slew4.odb: $(TOP_BUILD)/slew4.digest | $(TOP_BUILD)/slew3.odb
	$(TOP_CLOSING_ENV) SLEW_INPUT=slew3 SLEW_STAGE=slew4 $(call place_and_route,flow/top/slew.tcl,$(TOP_BUILD)/slew4.log)

# layout, netlist and merged GDS, then the parasitics of each corner in a session of its own
$(TOP_FINAL_VIEWS) &: $(TOP_BUILD)/final.digest | $(TOP_BUILD)/spot.odb
	mkdir -p $(TOP_FINAL)
	$(TOP_CLOSING_ENV) TOP_FINAL=$(TOP_FINAL) TOP_TILE_GDS=$(TOP_TILE_GDS) $(call place_and_route,flow/top/final.tcl,$(TOP_FINAL)/final.log)

$(TOP_FINAL)/mce_top_%.spef: $(TOP_BUILD)/final.digest | $(TOP_FINAL)/mce_top.def
	$(TOP_CLOSING_ENV) TOP_FINAL=$(TOP_FINAL) TOP_CORNER=$* $(call place_and_route,flow/top/final.tcl,$(TOP_FINAL)/spef_$*.log)

$(TOP_BUILD)/floorplan.png: flow/top/picture.tcl $(TOP_BUILD)/pins.odb
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/pins.def PICTURE=$@ PICTURE_WIDTH=1200 \
		$(OPENROAD) -threads 4 -no_splash -gui $< > $(TOP_BUILD)/floorplan_picture.log

# the routed top for the documents
top-routed-picture: $(TOP_FINAL)/mce_top.def
	@mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP_FINAL)/mce_top.def PICTURE=doc/pictures/mce_top_routed.png \
		PICTURE_WIDTH=600 $(OPENROAD) -threads 4 -no_splash -gui flow/top/picture.tcl > $(TOP_FINAL)/picture.log

$(TOP_BUILD)/congestion.png: flow/top/congestion_map.py $(TOP_BUILD)/groute.odb
	$(PYTHON) $< $(TOP_BUILD)/groute.def $(TOP_BUILD)/congestion.rpt $@ $(TOP_MACRO_LEFS)

# the placed top for its run record
top-placed-picture: $(TOP_BUILD)/place.odb
	@mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE=doc/pictures/mce_top_placed_pocket.png \
		PICTURE_WIDTH=600 $(OPENROAD) -threads 4 -no_splash -gui flow/top/picture.tcl > $(TOP_BUILD)/placed_picture.log
