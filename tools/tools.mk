# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
synthesize = $(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)

# place and route, which takes OpenROAD's commands
PNR := laypnr
PNR_THREADS := 8
export PNR_HOOKS := tools/pnr_hooks.tcl
place_and_route = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit -log $(2) $(1) > /dev/null || (tail -20 $(2); exit 1)

# equivalence of a netlist with the RTL
EQUIV_THREADS := 4
prove_equal = bash tools/equiv.sh $(1) $(2) $(3)
