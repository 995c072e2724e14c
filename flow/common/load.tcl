# the slow corner alone up to placement, slow and fast from the clock tree on
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $library
    }
  }
} else {
  foreach library $env([string toupper $corners]_LIBS) {
    read_liberty $library
  }
}

# the synthesis handoff starts from the netlist, later stages from the last database
if {[file extension $env(STAGE_INPUT)] eq ".odb"} {
  read_db $env(STAGE_INPUT)
} else {
  read_lef $env(TECH_LEF)
  foreach lef $env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $env(STAGE_INPUT)
  link_design $env(DESIGN)
}

source flow/common/checks.tcl
source $env(PNR_HOOKS)
source flow/$env(LEVEL)/settings.tcl

read_constraints $env(SDC_FILE)
source $env(KIT_RC)
set_dont_use $env(DONT_USE)
