# Spare cells on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/eco_procs.tcl

# Load the routed design of release 1.1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set report_file [open $::env(ECO_REPORT) w]
set start_cells [llength [$block getInsts]]
set start_area [eco_cell_area]

# Open the routing for edits
global_route -start_incremental

# Take out the fill and decoupling cells that make room, then place the
# spares and their ties where they stood. Every other cell stays put, so
# no legalization runs.
set plan [open $::env(ECO2_PLAN)]
set removed 0
set placed 0
set connected 0
while {[gets $plan line] >= 0} {
  set words [split $line]
  switch -- [lindex $words 0] {
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "eco2: [lindex $words 1] is not in the start database"
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    place {
      lassign $words - name master_name x y orient
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco2: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr placed
    }
    connect {
      lassign $words - inst_name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      }
      set iterm [[$block findInst $inst_name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco2: $inst_name has no pin $pin"
      }
      $iterm connect $net
      incr connected
    }
    default {
      error "eco2: unknown plan line '$line'"
    }
  }
}
close $plan

# Keep the spares and their ties out of any later repair
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco2: $removed fill and decoupling cells removed, $placed spares and ties placed, $connected pins tied"
puts $report_file "eco2: removed_fill $removed"
puts $report_file "eco2: placed_spares $placed"

# Fill what the spares left of the rows, and join the supplies
filler_placement -prefix ECO2_FILLER_ $::env(ECO_FILL_CELLS)
global_connect
check_placement -verbose

# Route the tie nets
global_route -end_incremental
eco_route_clean 4

# Record the figures on the router's extraction
eco_extract end
eco_figures end
set end_cells [llength [$block getInsts]]
puts $report_file "eco2: instances_start $start_cells"
puts $report_file "eco2: cell_area_start_um2 [format %.1f $start_area]"
close $report_file

# Save the round
write_db $::env(ECO_END_DB)
write_sdc [file rootname $::env(ECO_END_DB)].sdc
