foreach lef $env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $env(HANDOFF_LIBS) {
  read_liberty $library
}
read_def $env(HANDOFF_DEF)
read_spef $env(HANDOFF_SPEF)

# budgets follow the routed clock tree, as at sign-off
set clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

proc report_text {command pin} {
  with_output_to_variable text [list {*}$command -digits 6 $pin]
  return [join [split [string trim $text] "\n"] " | "]
}

# clock arrival at the register that each clock's budgets count from
if {[info exists env(HANDOFF_LATENCY)]} {
  set out [open $env(HANDOFF_LATENCY) w]
  foreach clock $env(HANDOFF_CLOCKS) {
    set words [at_mean_arrival $clock]
    if {[lsearch -exact $words -reference_pin] < 0} {
      error "$clock has no reference register: is its tree built?"
    }
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set text [report_text report_arrival $pin]
    if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin]: $text"
    }
    puts $out [join [list $clock [get_full_name $pin] $early $late] \t]
  }
  close $out
}

# arrival at each input and required time at each output
set out [open $env(HANDOFF_PORTS) w]
foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $port name object
  if {[get_property $object direction] eq "input"} {
    puts $out "arrival $name\t[report_text report_arrival $object]"
  } else {
    puts $out "required $name\t[report_text report_required $object]"
  }
}

# the worst path to each endpoint from the inputs and to the outputs
foreach {label side} {from_inputs -from to_outputs -to} {
  set ports [expr {$side eq "-from" ? [all_inputs] : [all_outputs]}]
  with_output_to_variable text [list report_checks $side $ports -path_delay min_max -format end -digits 6 \
    -group_path_count 1000000 -endpoint_path_count 1]
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) group (\S+)$} $line -> check clock]} {
      set group "$check $clock"
    } elseif {[regexp {^(\S+)(?: \(\S+\))?\s+(-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+.*)$} $line -> endpoint times]} {
      puts $out "$label $group $endpoint\t[regsub -all {\s+} $times " "]"
    }
  }
}
close $out
