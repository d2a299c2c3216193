# Picture of the placed layout

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(DEF)

# Colour the registers of each unit, one highlight group a unit. Only
# registers keep their hierarchical names after flat synthesis.
set units {
  {core rings} {u_core.u_variable_ring.* u_core.u_check_ring.*}
  {zone adders} {u_core.g_zone*}
  {unit cores} {u_core.g_lane* u_core.u_sequencer.* u_core.u_threshold_adapt.* u_core.u_load_funnel.*}
  {input ring} {u_input_ring.* u_rollback.*}
  {output buffer} {u_output_buffer.*}
  {west logic} {u_axi_regs.* u_tap.* u_bist.* u_sync_bist_* u_reset_*}
}
set group 0
foreach {unit patterns} $units {
  foreach pattern $patterns {
    select -type Inst -name $pattern -highlight $group
  }
  puts "picture: $unit in highlight group $group"
  incr group
}

# Mark further cells, such as the spare groups, in a group of their own
if {[info exists ::env(MARK_PATTERN)] && $::env(MARK_PATTERN) ne ""} {
  select -type Inst -name $::env(MARK_PATTERN) -highlight $group
  puts "picture: $::env(MARK_PATTERN) in highlight group $group"
}

# Show macros and cells without the grid, pins and routing detail
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  lappend options -display_option [list "Layers/$layer" false]
}
foreach item {"Instances/Physical/Fill cell" "Misc/Instances/Pins" "Misc/Instances/Names"} {
  lappend options -display_option [list $item false]
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
gui::fit
save_image -area $area -width 1000 {*}$options $::env(IMAGE)
puts "picture: wrote $::env(IMAGE)"
exit
