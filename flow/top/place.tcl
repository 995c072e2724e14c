source [file join [file dirname [info script]] read.tcl]
read_timing
read_db $::env(TOP_BUILD)/pins.odb
read_constraints $::env(SDC_FILE)
source $::env(KIT_RC)
set_dont_use $::env(DONT_USE)
source flow/common/scan.tcl

# scan flip-flops in place of the plain ones, so that cells take their
# final room; the top's chains are not stitched yet
puts "scan flip-flops: [scan_swap scan_en]"

# spines
# Each arm's spine register and the merge of its tiles' packer words onto
# the lanes toward the packer belong between that arm's tiles; left to
# itself the placer draws the merge into the elbow, and every tile's words
# then cross the arm's boundary. The spine modules' registers, with the
# logic that feeds them a few levels back, are held to the arm's spine (and
# the east arm's trunk), which other cells may share.
set block [ord::get_db_block]
proc bounds {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [bounds u_tile2] north_left
lassign [bounds u_tile0] - - north_right north_low
lassign [bounds u_tile4] - north_high
lassign [bounds u_tile3] east_left - - east_low
lassign [bounds u_tile1] - east_high trunk_left trunk_high
lassign [bounds u_tile5] trunk_right - east_right
set spines [list \
  north [list [list $north_left $north_low $north_right $north_high]] $north_spine_cells \
  east [list [list $east_left $east_low $east_right $east_high] \
             [list $trunk_left $east_high $trunk_right $trunk_high]] $east_spine_cells]

proc feeding_logic {registers levels} {
  set found [dict create]
  set front $registers
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          set master [$source getMaster]
          if {![$driver isOutputSignal] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          if {![dict exists $found $source] && [$source getGroup] eq "NULL"} {
            dict set found $source 1
            lappend next $source
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $found]
}

foreach {arm boxes patterns} $spines {
  set region [odb::dbRegion_create $block ${arm}_spine]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region ${arm}_spine]
  set registers {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  set logic [feeding_logic $registers $spine_logic_levels]
  foreach inst [concat $registers $logic] {
    $group addInst $inst
  }
  puts "$arm spine: [llength $registers] registers, [llength $logic] cells of logic"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density
detailed_placement
check_placement -verbose

check_macros $macro_orientations
check_supplies
report_stage place
save_stage place
estimate_drop place
