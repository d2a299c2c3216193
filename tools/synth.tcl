# Decoder synthesis

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# Read slow-corner libraries, SRAM views last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)

# Bar the platform's cells, except the scan clock gate
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use sg13g2_slgcp_1

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the source
read_rtl -top $top -include $::env(RTL_DIR) {*}[split $::env(RTL_DEFINES)] {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Keep the inner stages, which guide the equivalence check
puts "synth: building $top with $::env(SYNTH_THREADS) threads"
synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/estimate_paths.txt
write_netlist $out_dir/$top.v

# Count cells
set total 0
set logic 0
set buffers 0
set ties 0
set flops 0
set gates 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[get_property $cell is_macro] || [string match RM_IHPSG13_* $name]} {
    incr macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* $name]} {
    incr ties
  } else {
    incr logic
  }
  if {[string match sg13g2_*df* $name]} {
    incr flops
  }
  if {[string match sg13g2_*lgcp* $name]} {
    incr gates
  }
}

set report [open $out_dir/cells.txt w]
foreach {label value} [list \
  "cells, total" $total \
  "cells, logic without buffers and ties" $logic \
  "buffers" $buffers \
  "tie cells" $ties \
  "flip-flops" $flops \
  "clock gates" $gates \
  "macros" $macros \
  "standard cell area (um2)" [format %.1f $cell_area] \
  "macro area (um2)" [format %.1f $macro_area]] {
  puts $report [format "%-40s %s" $label $value]
  puts [format "synth: %-40s %s" $label $value]
}
close $report
