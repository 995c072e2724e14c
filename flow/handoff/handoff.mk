.PHONY: handoff handoff-sdc handoff-sdc-fails

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 2
TILE_FINAL ?= build/mce_tile/final
handoff_modes := func shift
handoff_corners := slow typical fast
handoff_upper_slow := SLOW
handoff_upper_typical := TYPICAL
handoff_upper_fast := FAST

# Views given on the command line (TILE_FINAL=..., TOP_FINAL=... with
# TOP_BUILD=...) are another build's, read as they stand and never remade here.
ifeq ($(origin TILE_FINAL),command line)
handoff_tile_views := FORCE
else
handoff_tile_views := build/mce_tile/final.stamp
endif
ifeq ($(origin TOP_FINAL),command line)
handoff_top_views := FORCE
handoff_top_place := FORCE
else
handoff_top_views := $(TOP_FINAL_VIEWS) $(foreach corner,$(TOP_SPEF_CORNERS),$(TOP_FINAL)/mce_top_$(corner).spef)
handoff_top_place := $(TOP_BUILD)/spot.odb
endif

# timing sessions on each level's routed layout, one corner each
handoff_lefs_mce_tile = $(TECH_LEF) $(CELL_LEFS)
handoff_lefs_mce_top = $(TECH_LEF) $(CELL_LEFS) $(kit)/lef/fakeram7_64x256.lef $(kit)/lef/fakeram7_64x28.lef \
	$(TILE_FINAL)/mce_tile.lef
handoff_libs_mce_tile = $($(handoff_upper_$(1))_LIBS)
handoff_libs_mce_top = $($(handoff_upper_$(1))_LIBS) $(sram_libs) $(TILE_FINAL)/mce_tile_$(1).lib
handoff_final_mce_tile = $(TILE_FINAL)
handoff_final_mce_top = $(TOP_FINAL)
handoff_session = HANDOFF_LEFS="$(handoff_lefs_$(1))" HANDOFF_LIBS="$(call handoff_libs_$(1),$(2))" \
	HANDOFF_DEF=$(handoff_final_$(1))/$(1).def HANDOFF_SPEF=$(handoff_final_$(1))/$(1)_$(2).spef \
	$(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff/ports.tcl > $(3) 2>&1 \
	|| (tail -20 $(3); exit 1)

# Each mode's constraints with their budgets as plain numbers for one corner,
# and the port times of a session on them against those of the original
define handoff_sdc
$(HANDOFF_WORK)/$(1)/$(2).$(3).original.tsv $(HANDOFF_WORK)/$(1)/$(2).$(3).latency.tsv &: constraints/$(1).$(2).sdc \
		flow/handoff/ports.tcl $$(handoff_tile_views) $$(handoff_$(4)_views)
	@echo "port times of $(1) $(2) at $(3), original constraints"
	@mkdir -p $$(@D)
	@HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_CLOCKS="$$($(1)_clocks)" \
		HANDOFF_PORTS=$(HANDOFF_WORK)/$(1)/$(2).$(3).original.tsv HANDOFF_LATENCY=$(HANDOFF_WORK)/$(1)/$(2).$(3).latency.tsv \
		$$(call handoff_session,$(1),$(3),$(HANDOFF_WORK)/$(1)/$(2).$(3).original.log)

$(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc $(HANDOFF_WORK)/$(1)/$(2).$(3).latency.tsv \
		flow/handoff/resolve_sdc.py
	@$(PYTHON) flow/handoff/resolve_sdc.py $$< $(HANDOFF_WORK)/$(1)/$(2).$(3).latency.tsv --corner $(3) -o $$@

$(HANDOFF_WORK)/$(1)/$(2).$(3).handoff.tsv: $(HANDOFF_WORK)/$(1)/$(1).$(2).$(3).sdc flow/handoff/ports.tcl
	@echo "port times of $(1) $(2) at $(3), handed-off constraints"
	@HANDOFF_SDC=$$< HANDOFF_PORTS=$$@ $$(call handoff_session,$(1),$(3),$(HANDOFF_WORK)/$(1)/$(2).$(3).handoff.log)

$(HANDOFF_WORK)/$(1)/$(2).$(3).compare.txt: $(HANDOFF_WORK)/$(1)/$(2).$(3).original.tsv \
		$(HANDOFF_WORK)/$(1)/$(2).$(3).handoff.tsv flow/handoff/compare_ports.py
	@echo "comparison of $(1) $(2) at $(3)"
	@$(PYTHON) flow/handoff/compare_ports.py $$(wordlist 1,2,$$^) > $$@.new || (cat $$@.new; exit 1)
	@tail -2 $$@.new
	@mv $$@.new $$@
endef
$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(eval $(call handoff_sdc,mce_tile,$(mode),$(corner),tile))\
	$(eval $(call handoff_sdc,mce_top,$(mode),$(corner),top))))

# the top's netlist with its scan chains, from the last routed database
$(HANDOFF_WORK)/mce_top/mce_top.scan.v: $(handoff_top_place) flow/handoff/netlist.tcl
	@echo "scan netlist of mce_top"
	@mkdir -p $(@D)
	@HANDOFF_INPUT=$(TOP_BUILD)/spot.odb HANDOFF_OUTPUT=$@ \
		$(call place_and_route,flow/handoff/netlist.tcl,$(HANDOFF_WORK)/mce_top/scan_netlist.log)

# every view, its checksum and where it came from
handoff_compared = $(foreach level,mce_tile mce_top,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
	$(HANDOFF_WORK)/$(level)/$(mode).$(corner).compare.txt)))
handoff_view_list = $(HANDOFF_WORK)/views.tsv
handoff_view = printf '%s\t%s\t%s\t%s\t%s\n' $(1) $(2) $(3) $(4) $(5) >> $(handoff_view_list);

handoff: $(handoff_compared) $(HANDOFF_WORK)/mce_top/mce_top.scan.v \
		$(handoff_tile_views) $(handoff_top_views) flow/handoff/manifest.py
	@rm -f $(handoff_view_list)
	@$(call handoff_view,mce_tile,lef,$(TILE_FINAL)/mce_tile.lef,tile-final,$(TILE_FINAL).digest)
	@$(call handoff_view,mce_tile,gds,$(TILE_FINAL)/mce_tile.gds,tile-final,$(TILE_FINAL).digest)
	@$(call handoff_view,mce_tile,netlist,$(TILE_FINAL)/mce_tile.v,tile-final,$(TILE_FINAL).digest)
	@$(foreach corner,$(handoff_corners),\
		$(call handoff_view,mce_tile,liberty,$(TILE_FINAL)/mce_tile_$(corner).lib,tile-final,$(TILE_FINAL).digest)\
		$(call handoff_view,mce_tile,spef,$(TILE_FINAL)/mce_tile_$(corner).spef,tile-final,$(TILE_FINAL).digest))
	@$(call handoff_view,mce_top,gds,$(TOP_FINAL)/mce_top.gds,top-final,$(TOP_BUILD)/final.digest)
	@$(call handoff_view,mce_top,def,$(TOP_FINAL)/mce_top.def,top-final,$(TOP_BUILD)/final.digest)
	@$(call handoff_view,mce_top,netlist,$(TOP_FINAL)/mce_top.v,top-final,$(TOP_BUILD)/final.digest)
	@$(call handoff_view,mce_top,scan-netlist,$(HANDOFF_WORK)/mce_top/mce_top.scan.v,top-spot,$(TOP_BUILD)/spot.digest)
	@$(foreach corner,$(TOP_SPEF_CORNERS),\
		$(call handoff_view,mce_top,spef,$(TOP_FINAL)/mce_top_$(corner).spef,top-final,$(TOP_BUILD)/final.digest))
	@$(foreach level,mce_tile mce_top,$(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),\
		$(call handoff_view,$(level),sdc,$(HANDOFF_WORK)/$(level)/$(level).$(mode).$(corner).sdc,handoff,\
			$(HANDOFF_WORK)/$(level)/$(mode).$(corner).compare.txt))))
	$(PYTHON) flow/handoff/manifest.py $(handoff_view_list) --out $(HANDOFF)

handoff-sdc: $(handoff_compared)

# The comparison must fail where a budget is wrong: the reset's budget of
# 600 ps is raised to 610 before the partition's functional SDC is resolved.
handoff_wrong = $(HANDOFF_WORK)/wrong_budget
handoff-sdc-fails: $(HANDOFF_WORK)/mce_tile/func.slow.original.tsv $(HANDOFF_WORK)/mce_tile/func.slow.latency.tsv
	@mkdir -p $(handoff_wrong)
	sed 's/-max 600 \[get_ports rst_n\]/-max 610 [get_ports rst_n]/' constraints/mce_tile.func.sdc > $(handoff_wrong)/mce_tile.func.sdc
	! cmp -s constraints/mce_tile.func.sdc $(handoff_wrong)/mce_tile.func.sdc
	$(PYTHON) flow/handoff/resolve_sdc.py $(handoff_wrong)/mce_tile.func.sdc $(HANDOFF_WORK)/mce_tile/func.slow.latency.tsv \
		--corner slow -o $(handoff_wrong)/mce_tile.func.slow.sdc
	@HANDOFF_SDC=$(handoff_wrong)/mce_tile.func.slow.sdc HANDOFF_PORTS=$(handoff_wrong)/func.slow.handoff.tsv \
		$(call handoff_session,mce_tile,slow,$(handoff_wrong)/func.slow.handoff.log)
	! $(PYTHON) flow/handoff/compare_ports.py $(HANDOFF_WORK)/mce_tile/func.slow.original.tsv \
		$(handoff_wrong)/func.slow.handoff.tsv > $(handoff_wrong)/compare.txt
	cat $(handoff_wrong)/compare.txt
	grep -q '^FAIL  arrival rst_n: ' $(handoff_wrong)/compare.txt
