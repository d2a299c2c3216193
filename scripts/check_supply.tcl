# Supply check of the placed design

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(SRAM_DIR)/lef/RM_IHPSG13_*.lef] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set failures 0

# Check that both supply nets exist and carry the grid
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type} {
    puts "supply: FAIL no $type net $name"
    incr failures
  } elseif {[llength [$net getSWires]] == 0} {
    puts "supply: FAIL $name has no grid wires"
    incr failures
  }
}

# Check every supply pin of every cell and macro
set pins 0
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open ne {}} {
  puts "supply: FAIL [llength $open] of $pins supply pins unconnected, such as [join [lrange $open 0 4] {, }]"
  incr failures
}

if {$failures > 0} {
  exit 1
}
puts "supply: PASS $pins supply pins on VDD and VSS"
