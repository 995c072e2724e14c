.PHONY: check-flat-timing check-flat-timing-fails check-flat-timing-parasitics-fails check-targets check-targets-fails check-scan-top check-scan-tile-routed \
	check-reset-x-netlist check-reset-x-netlist-fails check-mutant-proofs check-mutant-proofs-fails

CHECKS_BUILD ?= build/checks

# routed views of each level; the top's are made by its own flow
CHECK_TILE_DIR ?= build/mce_tile/final
CHECK_TOP_DIR ?= build/mce_top/final
CHECK_TOP_NETLIST ?= $(CHECK_TOP_DIR)/mce_top.v
CHECK_TOP_DEF ?= $(CHECK_TOP_DIR)/mce_top.def
CHECK_TOP_SPEF ?= $(CHECK_TOP_DIR)/mce_top_CORNER.spef

# flat timing across the levels, in both modes at both corners
flat_timing = $(PYTHON) checks/flat_timing/run.py --top-netlist $(CHECK_TOP_NETLIST) --top-spef $(CHECK_TOP_SPEF) \
	--tile-netlist $(CHECK_TILE_DIR)/mce_tile.v --tile-spef $(CHECK_TILE_DIR)/mce_tile_CORNER.spef \
	--tile-lib $(CHECK_TILE_DIR)/mce_tile_CORNER.lib

check-flat-timing:
	$(flat_timing) --build $(CHECKS_BUILD)/flat_timing $(FLAT_OPTIONS)

# a setup bound beyond any real slack must fail its items, also while the top has no parasitics
check-flat-timing-fails:
	@mkdir -p $(CHECKS_BUILD)/flat_timing_fails
	! $(flat_timing) --build $(CHECKS_BUILD)/flat_timing_fails --modes func --corners slow --set setup_min_ps=900 --develop \
		$(FLAT_OPTIONS) > $(CHECKS_BUILD)/flat_timing_fails/result.txt
	cat $(CHECKS_BUILD)/flat_timing_fails/result.txt
	grep -q '^FAIL  setup func SS .*at least 900' $(CHECKS_BUILD)/flat_timing_fails/result.txt

# the top's parasitics cut short after their first 2,000 nets must fail the annotation item
check-flat-timing-parasitics-fails:
	@mkdir -p $(CHECKS_BUILD)/flat_timing_parasitics_fails
	awk '/^\*D_NET/ && ++nets > 2000 { exit } { print }' $(subst CORNER,slow,$(CHECK_TOP_SPEF)) \
		> $(CHECKS_BUILD)/flat_timing_parasitics_fails/mce_top_slow.spef
	! $(PYTHON) checks/flat_timing/run.py --top-netlist $(CHECK_TOP_NETLIST) \
		--top-spef $(CHECKS_BUILD)/flat_timing_parasitics_fails/mce_top_CORNER.spef \
		--tile-netlist $(CHECK_TILE_DIR)/mce_tile.v --tile-spef $(CHECK_TILE_DIR)/mce_tile_CORNER.spef \
		--tile-lib $(CHECK_TILE_DIR)/mce_tile_CORNER.lib --build $(CHECKS_BUILD)/flat_timing_parasitics_fails \
		--modes func --corners slow > $(CHECKS_BUILD)/flat_timing_parasitics_fails/result.txt
	cat $(CHECKS_BUILD)/flat_timing_parasitics_fails/result.txt
	grep -q '^FAIL  flat func SS parasitics .*[1-9][0-9]* loaded drivers without' $(CHECKS_BUILD)/flat_timing_parasitics_fails/result.txt

# targets that sign-off does not measure
targets = $(PYTHON) checks/targets/run.py --tile-def $(CHECK_TILE_DIR)/mce_tile.def --tile-lef $(CHECK_TILE_DIR)/mce_tile.lef \
	--top-def $(CHECK_TOP_DEF) --arrivals $(CHECKS_BUILD)/flat_timing/arrivals_CORNER.tsv

check-targets:
	$(targets) $(TARGETS_OPTIONS)

# a utilization bound below the routed tile's must fail, and so must the channels of the placement case
check-targets-fails:
	! $(targets) --only utilization --set utilization_pct=40
	! $(PYTHON) checks/targets/run.py --only channels --top-def tests/cases/targets/wide_channel.def \
		--tile-lef tests/cases/targets/tile.lef

# scan shift through every chain of the top and its partitions
scan_top = $(PYTHON) checks/scan/run.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_DIR)/mce_tile.v --chains 81

check-scan-top:
	$(scan_top) --build $(CHECKS_BUILD)/scan/mce_top

check-scan-tile-routed:
	$(PYTHON) checks/scan/run.py $(CHECK_TILE_DIR)/mce_tile.v --chains 8 --build $(CHECKS_BUILD)/scan/mce_tile_routed

# control signals after reset from an unknown state, on the routed netlists of the top and its partition
reset_x_netlist = $(PYTHON) checks/reset_x/run.py --block-netlist $(CHECK_TILE_DIR)/mce_tile.v

check-reset-x-netlist:
	$(reset_x_netlist) --netlist $(CHECK_TOP_NETLIST) --build $(CHECKS_BUILD)/reset_x_netlist

# the first tile_release register with its D pin left open must be found unknown
check-reset-x-netlist-fails:
	@mkdir -p $(CHECKS_BUILD)/reset_x_netlist_fails
	awk '/ \\u_packer\.tile_release\[0\]\$$/ { open = 1 } open && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D()"); open = 0 } { print }' \
		$(CHECK_TOP_NETLIST) > $(CHECKS_BUILD)/reset_x_netlist_fails/mce_top.v
	! $(reset_x_netlist) --netlist $(CHECKS_BUILD)/reset_x_netlist_fails/mce_top.v --build $(CHECKS_BUILD)/reset_x_netlist_fails \
		> $(CHECKS_BUILD)/reset_x_netlist_fails/result.txt
	cat $(CHECKS_BUILD)/reset_x_netlist_fails/result.txt
	grep -q '^unknown: u_packer.tile_release ' $(CHECKS_BUILD)/reset_x_netlist_fails/result.txt

# proofs that surviving mutants change nothing
check-mutant-proofs:
	$(PYTHON) checks/mutants/run.py --build $(CHECKS_BUILD)/mutants

# each proof with a false invariant or without what it rests on must fail with a run from reset
check-mutant-proofs-fails:
	@mkdir -p $(CHECKS_BUILD)/mutants_fails
	! $(PYTHON) checks/mutants/run.py --tasks wrong --build $(CHECKS_BUILD)/mutants_fails > $(CHECKS_BUILD)/mutants_fails/result.txt
	cat $(CHECKS_BUILD)/mutants_fails/result.txt
	test "$$(grep -c 'returned FAIL for basecase' $(CHECKS_BUILD)/mutants_fails/result.txt)" = 3
