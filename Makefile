include tools/tools.mk

SIGNOFF ?= signoff
PYTHON ?= python3

# kit: ASAP7, three threshold voltages at each corner
export FLOW_HOME ?= /opt/orfs/flow
kit := $(FLOW_HOME)/platforms/asap7
thresholds := LVT RVT SLVT
families := AO INVBUF OA SEQ SIMPLE
corner_libs = $(foreach vt,$(thresholds),$(foreach family,$(families),$(firstword $(wildcard $(kit)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))))
export SLOW_LIBS := $(call corner_libs,SS)
export TYPICAL_LIBS := $(call corner_libs,TT)
export FAST_LIBS := $(call corner_libs,FF)
export TECH_LEF := $(kit)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach tag,L R SL,$(kit)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export KIT_RC := $(kit)/setRC.tcl
export KIT_RCX := $(kit)/rcx_patterns.rules
export KIT_LYT := $(kit)/KLayout/asap7.lyt
export KIT_GDS := $(foreach tag,L R SL,$(kit)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export KIT_TRACKS := $(kit)/openRoad/make_tracks.tcl
export SDC_HELPER_DIR := /opt/signoff
sram_libs := $(kit)/lib/NLDM/fakeram7_64x256.lib $(kit)/lib/NLDM/fakeram7_64x28.lib

# DFFHQx4 has no scan twin, and scan flip-flops come in after the floorplan
synth_dont_use := DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
flow_dont_use := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# levels
DESIGNS ?= designs
level = $(patsubst mce_%,%,$(1))
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)
mce_tile_libs := $(SLOW_LIBS)
mce_tile_boxes :=
mce_tile_resets := rst_n
mce_tile_clocks := clk
mce_top_libs := $(SLOW_LIBS) $(sram_libs)
mce_top_boxes := mce_tile
mce_top_resets := rst_n reg_rst_n
mce_top_clocks := clk reg_clk

flow_env = LEVEL=$(call level,$*) DESIGN=$* SDC_FILE=constraints/$*.func.sdc DONT_USE="$(flow_dont_use)"
level_scripts := settings.tcl outline.tcl pins.tcl grid.tcl
flow_scripts = flow/common/load.tcl flow/common/checks.tcl flow/common/scan.tcl $(PNR_HOOKS) \
	$(wildcard $(addprefix flow/$(call level,$*)/,$(level_scripts))) constraints/$*.func.sdc
closing_env = $(flow_env) CORNERS="slow fast"

.PHONY: all tile tile-synth tile-handoff tile-floorplan tile-grid tile-place tile-cts tile-groute tile-route tile-eco tile-final tile-pictures tile-equiv tile-early tile-check \
	tile-check-fails top-synth top-early top-bench tile-bench tile-unit tile-unit-fails cases model-test check-reset-x check-scan-tile ci clean FORCE \
	signoff signoff-tile signoff-top
.PRECIOUS: build/%/synth.digest build/%/handoff.digest build/%/floorplan.digest build/%/grid.digest build/%/place.digest \
	build/%/equiv.digest build/%/synth.stamp build/%/handoff.stamp build/%/floorplan.stamp build/%/grid.stamp \
	build/%/place.stamp build/%/equiv.stamp build/%/cts.digest build/%/cts.stamp \
	build/%/groute.digest build/%/groute.stamp build/%/route.digest build/%/route.stamp \
	build/%/final.digest build/%/final.stamp build/%/eco.digest build/%/eco.stamp

all: tile

tile: tile-place
tile-synth: build/mce_tile/synth.stamp
tile-handoff: build/mce_tile/handoff.stamp
tile-floorplan: build/mce_tile/floorplan.stamp
tile-grid: build/mce_tile/grid.stamp
tile-place: build/mce_tile/place.stamp
tile-cts: build/mce_tile/cts.stamp
tile-groute: build/mce_tile/groute.stamp
tile-route: build/mce_tile/route.stamp
tile-eco: build/mce_tile/eco.stamp
tile-final: build/mce_tile/final.stamp
tile-equiv: build/mce_tile/equiv.stamp
top-synth: build/mce_top/synth.stamp

# synthesis
build/%/synth.digest: FORCE
	@$(PYTHON) flow/common/digest.py $@ $(call design_files,$*) constraints/$*.func.sdc tools/synth.tcl tools/tools.mk \
		-- $($*_libs) $(synth_dont_use) $($*_boxes) $($*_resets)

build/%/synth.stamp: build/%/synth.digest
	@echo "synthesis of $*"
	@rm -rf build/$*/synth && mkdir -p build/$*/synth
	@DESIGN=$* SYNTH_DIR=build/$*/synth SDC_FILE=constraints/$*.func.sdc RTL_FILES="$(call design_files,$*)" \
		SLOW_LIBS="$($*_libs)" DONT_USE="$(synth_dont_use)" BLACKBOXES="$($*_boxes)" RESETS="$($*_resets)" \
		THREADS=$(SYNTH_THREADS) $(call synthesize,build/$*/synth)
	@touch $@

# layout stages, each from the database of the one before
build/%/handoff.digest: FORCE | build/%/synth.stamp
	@$(PYTHON) flow/common/digest.py $@ build/$*/synth/$*.v constraints/$*.func.sdc flow/common/handoff.tcl $(flow_scripts) \
		-- $(flow_dont_use)

build/%/handoff.stamp: build/%/handoff.digest
	@echo "handoff of $*"
	@rm -rf build/$*/handoff && mkdir -p build/$*/handoff
	@$(flow_env) STAGE_INPUT=build/$*/synth/$*.v STAGE_DIR=build/$*/handoff \
		$(call place_and_route,flow/common/handoff.tcl,build/$*/handoff/handoff.log)
	@touch $@

build/%/floorplan.digest: FORCE | build/%/handoff.stamp
	@$(PYTHON) flow/common/digest.py $@ build/$*/handoff/$*.odb flow/common/floorplan.tcl $(flow_scripts)

build/%/floorplan.stamp: build/%/floorplan.digest
	@echo "floorplan of $*"
	@rm -rf build/$*/floorplan && mkdir -p build/$*/floorplan
	@$(flow_env) STAGE_INPUT=build/$*/handoff/$*.odb STAGE_DIR=build/$*/floorplan \
		$(call place_and_route,flow/common/floorplan.tcl,build/$*/floorplan/floorplan.log)
	@touch $@

build/%/grid.digest: FORCE | build/%/floorplan.stamp
	@$(PYTHON) flow/common/digest.py $@ build/$*/floorplan/$*.odb flow/common/grid.tcl $(flow_scripts)

build/%/grid.stamp: build/%/grid.digest
	@echo "grid of $*"
	@rm -rf build/$*/grid && mkdir -p build/$*/grid
	@$(flow_env) STAGE_INPUT=build/$*/floorplan/$*.odb STAGE_DIR=build/$*/grid \
		$(call place_and_route,flow/common/grid.tcl,build/$*/grid/grid.log)
	@touch $@

build/%/place.digest: FORCE | build/%/grid.stamp
	@$(PYTHON) flow/common/digest.py $@ build/$*/grid/$*.odb flow/common/place.tcl $(flow_scripts)

build/%/place.stamp: build/%/place.digest
	@echo "place of $*"
	@rm -rf build/$*/place && mkdir -p build/$*/place
	@$(flow_env) STAGE_INPUT=build/$*/grid/$*.odb STAGE_DIR=build/$*/place \
		$(call place_and_route,flow/common/place.tcl,build/$*/place/place.log)
	@touch $@

# clock tree, global and detailed route, each from the database of the one before, at the slow and fast corners
define closing_stage
build/%/$(1).digest: FORCE | build/%/$(2).stamp
	@$$(PYTHON) flow/common/digest.py $$@ build/$$*/$(2)/$$*.odb flow/common/$(1).tcl $$(flow_scripts) -- $$(FAST_LIBS)

build/%/$(1).stamp: build/%/$(1).digest
	@echo "$(1) of $$*"
	@rm -rf build/$$*/$(1) && mkdir -p build/$$*/$(1)
	@$$(closing_env) STAGE_INPUT=build/$$*/$(2)/$$*.odb STAGE_DIR=build/$$*/$(1) \
		$$(call place_and_route,flow/common/$(1).tcl,build/$$*/$(1)/$(1).log)
	@touch $$@
endef
$(eval $(call closing_stage,cts,place))
$(eval $(call closing_stage,groute,cts))
$(eval $(call closing_stage,route,groute))
$(eval $(call closing_stage,eco,route))

# hand-off views from the last routed database, each timing view in a session of its own corner
mce_tile_layout := eco
layout_odb = build/$*/$($*_layout)/$*.odb
timing_view = $(flow_env) CORNERS=$(1) SDC_FILE=build/$*/final/$*.views.sdc STAGE_INPUT=$(layout_odb) STAGE_DIR=build/$*/final \
	$(call place_and_route,flow/common/views.tcl,build/$*/final/views_$(1).log)

build/mce_tile/final.digest: | build/mce_tile/$(mce_tile_layout).stamp
build/%/final.digest: FORCE
	@$(PYTHON) flow/common/digest.py $@ $(layout_odb) flow/common/final.tcl flow/common/views.tcl $(flow_scripts) \
		-- $(TYPICAL_LIBS) $(FAST_LIBS) $(KIT_GDS)

build/%/final.stamp: build/%/final.digest
	@echo "final views of $*"
	@rm -rf build/$*/final && mkdir -p build/$*/final
	@$(flow_env) STAGE_INPUT=$(layout_odb) STAGE_DIR=build/$*/final \
		$(call place_and_route,flow/common/final.tcl,build/$*/final/final.log)
	@grep -v '^set_driving_cell' constraints/$*.func.sdc > build/$*/final/$*.views.sdc
	@$(call timing_view,slow)
	@$(call timing_view,typical)
	@$(call timing_view,fast)
	@touch $@

# layout pictures for the documents, from the placed and the routed tile
tile-pictures: build/mce_tile/final.stamp
	@mkdir -p doc/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/mce_tile/place/mce_tile.def PICTURE=doc/pictures/mce_tile_placed.png PICTURE_WIDTH=450 \
		openroad -threads 4 -no_splash -gui flow/tile/picture.tcl > build/mce_tile/picture_placed.log
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=build/mce_tile/final/mce_tile.def PICTURE=doc/pictures/mce_tile_routed.png PICTURE_WIDTH=450 \
		openroad -threads 4 -no_splash -gui flow/tile/picture.tcl > build/mce_tile/picture_routed.log

# equivalence of the placed netlist with the RTL
build/%/equiv.digest: FORCE | build/%/place.stamp
	@$(PYTHON) flow/common/digest.py $@ build/$*/place/$*.v $(call design_files,$*) tools/equiv.sh -- $($*_libs) $($*_boxes)

build/%/equiv.stamp: build/%/equiv.digest
	@echo "equivalence of the placed $* with its RTL"
	@rm -rf build/$*/equiv && mkdir -p build/$*/equiv
	@DESIGN=$* RTL_FILES="$(call design_files,$*)" SLOW_LIBS="$($*_libs)" BLACKBOXES="$($*_boxes)" CLOCKS="$($*_clocks)" RESETS="$($*_resets)" \
		THREADS=$(EQUIV_THREADS) $(call prove_equal,build/$*/place/$*.v,build/$*/synth/stages,build/$*/equiv)
	@touch $@

# checks of the constraints, and of the floorplan against its targets
tile-early: build/mce_tile/place.stamp
	$(SIGNOFF) run signoff/mce_tile.toml --early build/mce_tile/place/mce_tile.def

top-early: build/mce_top/synth.stamp
	$(SIGNOFF) run signoff/mce_top.toml --early build/mce_top/synth/mce_top.v

floorplan_check = $(PYTHON) flow/check_floorplan.py build/mce_tile/place/mce_tile.def flow/tile/settings.tcl \
	signoff/mce_tile.limits.toml --lef $(TECH_LEF) $(CELL_LEFS)

tile-check: build/mce_tile/place.stamp
	$(floorplan_check)

# the same check must fail where a chain is held to fewer flip-flops than it has
tile-check-fails: build/mce_tile/place.stamp
	! $(floorplan_check) --set scan_chain_length=10

top-bench:
	$(SIGNOFF) run signoff/mce_top.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci/mce_top

tile-bench:
	$(SIGNOFF) run signoff/mce_tile.toml -j 8 --only lock,design,bench,mutants,coverage --out build/signoff/ci/mce_tile

# the partition's unit bench at every accepted fitter count, with lint and the synthesis tool's RTL rules
tile-unit:
	$(PYTHON) tests/tile/run_tile_test.py --fitters 4,2,3,5,6 --threads 4 --build build/tile_unit

# each one-line fault of tests/cases/tile_mutants must fail the checks that its entry names
tile-unit-fails:
	$(PYTHON) tests/tile/run_tile_test.py --mutants tests/cases/tile_mutants/mutants.json --threads 4 \
		--build build/tile_unit_fails

# reference model and the cases it writes
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# own checks: control outputs after reset, and the scan shift through every chain
check-reset-x:
	$(PYTHON) checks/reset_x/run.py --build build/checks/reset_x

check-scan-tile: build/mce_tile/place.stamp
	$(PYTHON) checks/scan/run.py build/mce_tile/place/mce_tile.v --chains 8 --build build/checks/scan/mce_tile

# every check runs, and the count of those that failed decides
ci_checks := model-test top-bench tile-bench tile-unit tile-unit-fails tile-place tile-equiv tile-early top-early tile-check tile-check-fails
ci:
	@passed=0; failed=0; \
	for check in $(ci_checks); do \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$check"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# sign-off of both levels, rebuilt to GDS, then the own checks;
# every step runs, and a level counts as passed only on SIGNOFF PASS
SIGNOFF_JOBS ?= 8
SIGNOFF_RECORD ?= --record
signoff_level = { $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$(1); \
	echo $$? > build/signoff/$(1).status; } 2>&1 | tee build/signoff/$(1).log; \
	test "$$(cat build/signoff/$(1).status)" -eq 0 && grep '^SIGNOFF ' build/signoff/$(1).log | tail -1 | grep -q '^SIGNOFF PASS'

signoff-tile: build/mce_tile/final.stamp
	@mkdir -p build/signoff
	@$(call signoff_level,mce_tile)

signoff-top: top-views
	@mkdir -p build/signoff
	@$(call signoff_level,mce_top)

signoff_steps := tile-final top-final signoff-tile signoff-top check-scan-tile-routed check-scan-top check-reset-x \
	check-reset-x-netlist check-flat-timing check-targets check-mutant-proofs
signoff:
	@passed=0; failed=0; \
	for step in $(signoff_steps); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "failed: $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/mce_tile build/mce_top

-include flow/top/top.mk
-include checks/checks.mk
include flow/handoff/handoff.mk

FORCE:
