# Release 1.4: the BIST request and BIST status mends, in metal on the
# spare cells of the routed database of release 1.3. No cell is placed,
# moved, resized or removed, fill and decoupling cells included.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_DIR)/eco_procs.tcl
source $::env(ECO4_DIR)/eco4_procs.tcl

# Load the routed design of release 1.3 at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file [open $::env(ECO_REPORT) w]
set start_cells [llength [$block getInsts]]
set ::eco4_touched [dict create]
set ::eco4_used_groups {}
set ::eco4_taken {}
eco4_read_cover $::env(ECO4_COVER)

# Time the start on the router's extraction of release 1.3's last round
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
eco_figures start

global_route -start_incremental

# 1. The TAP withdraws bist_request at Capture-IR (ldpc_tap.sv). The flop's
# next state was D = (update and BIST_RUN) or (hold and Q), formed as the
# inverse of an a22oi through one inverter. It becomes D and not
# (state[3:1] == 3'b111), which is Capture-IR (4'hE) or Test-Logic-Reset
# (4'hF), where D is already 0. The state flops reset to Test-Logic-Reset
# on cells that clear, so each holds the complement of its bit. An a21oi
# takes the a22oi's output as B1, state[3] and state[2] from a spare nor2
# as A1, and state[1] from the old inverter as A2.
set request [eco4_inst {u_tap.bist_request$_DFFE_PN0P_}]
set request_d [eco4_pin_net $request D]
set old_inverter [eco4_logic_driver $request_d]
eco4_expect $old_inverter sg13g2_inv_*
set not_next [eco4_pin_net $old_inverter A]
eco4_expect [eco4_logic_driver $not_next] sg13g2_a22oi_*
set inverter_out [eco4_pin_net $old_inverter Y]
if {[llength [eco4_logic_loads $inverter_out]] != 1 || [llength [$inverter_out getITerms]] != 2} {
  error "eco4: [$inverter_out getName] drives more than the request flop"
}
foreach bit {3 2 1} {
  set flop [eco4_inst "u_tap.state\[$bit\]\$_DFF_PN1_"]
  eco4_expect $flop sg13g2_*dfrbp*
  set state_n($bit) [eco4_pin_net $flop Q]
  if {[$state_n($bit) getName] eq "u_tap.state\[$bit\]"} {
    error "eco4: u_tap.state\[$bit\] is not held as its complement"
  }
}
set group [eco4_group $old_inverter {nor2_a aoi21}]
set nor [eco4_take $group nor2_a]
set aoi [eco4_take $group aoi21]
set state32 [eco4_new_net eco4_tap_state32]
eco4_connect $nor A $state_n(3)
eco4_connect $nor B $state_n(2)
eco4_connect $nor Y $state32
eco4_connect $old_inverter A $state_n(1)
set load [lindex [$inverter_out getITerms] [expr {[[lindex [$inverter_out getITerms] 0] isInputSignal] ? 0 : 1}]]
set request_next [eco4_new_net eco4_tap_request_next]
eco4_connect [$load getInst] [[$load getMTerm] getName] $request_next
eco4_connect $aoi A1 $state32
eco4_connect $aoi A2 $inverter_out
eco4_connect $aoi B1 $not_next
eco4_connect $aoi Y $request_next

# 2. passed is set when CLOSE switches the macros back, four cycles before
# done (ldpc_bist.sv). Its flop's enable was the inverse of "CLOSE, count 0
# and test_enable low" (an inverter on a nor2 of "not CLOSE or count not 0"
# and test_enable), on pin A1 of the o21ai that forms D and pin A of the
# nand2 that holds Q. A spare inverter and nand2 form the inverse of
# "CLOSE, count 0 and test_enable high" for those two pins.
set passed [eco4_inst {u_bist.passed$_DFFE_PP0P_}]
set test_enable [eco4_pin_net [eco4_inst {u_bist.test_enable$_DFFE_PP0P_}] Q]
set passed_q [eco4_pin_net $passed Q]
set passed_next [eco4_logic_driver [eco4_pin_net $passed D]]
eco4_expect $passed_next sg13g2_o21ai_*
set passed_hold [eco4_logic_driver [eco4_pin_net $passed_next B1]]
eco4_expect $passed_hold sg13g2_nand2_*
set finish_n [eco4_pin_net $passed_next A1]
if {[eco4_pin_net $passed_hold A] ne $finish_n || ![eco4_buffered_from [eco4_pin_net $passed_hold B] $passed_q]} {
  error "eco4: the hold nand2 of passed is not as expected"
}
set finish_inverter [eco4_logic_driver $finish_n]
eco4_expect $finish_inverter sg13g2_inv_*
set finish [eco4_logic_driver [eco4_pin_net $finish_inverter A]]
eco4_expect $finish sg13g2_nor2_*
if {[eco4_buffered_from [eco4_pin_net $finish B] $test_enable]} {
  set close_n [eco4_pin_net $finish A]
} elseif {[eco4_buffered_from [eco4_pin_net $finish A] $test_enable]} {
  set close_n [eco4_pin_net $finish B]
} else {
  error "eco4: the finish nor2 of the BIST controller has no test_enable input"
}
set group [eco4_group $passed_next {inv_a nand2_a}]
set inverter [eco4_take $group inv_a]
set nand [eco4_take $group nand2_a]
set close [eco4_new_net eco4_bist_close]
set switch_n [eco4_new_net eco4_bist_switch_n]
eco4_connect $inverter A $close_n
eco4_connect $inverter Y $close
eco4_connect $nand A $close
eco4_connect $nand B $test_enable
eco4_connect $nand Y $switch_n
eco4_connect $passed_next A1 $switch_n
eco4_connect $passed_hold A $switch_n

# 3. STATUS bit 3 reads passed and done (ldpc_axi_regs.sv), since passed now
# comes before done. Its a22oi in the read multiplexer takes the AND of the
# two from a spare nand2 and inverter in place of passed, which the nand2
# takes from the same net, after the buffers that repair put on it.
set done_q [eco4_pin_net [eco4_inst {u_bist.done$_DFFE_PP0P_}] Q]
set status_loads {}
foreach iterm [eco4_logic_loads $passed_q] {
  set inst [$iterm getInst]
  if {$inst eq $passed_hold || [string match sg13g2_*dfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  lappend status_loads $iterm
}
if {[llength $status_loads] != 1} {
  error "eco4: passed has [llength $status_loads] loads in the register file, expected 1"
}
set status_pin [lindex $status_loads 0]
set status_cell [$status_pin getInst]
set status_passed [$status_pin getNet]
eco4_expect $status_cell sg13g2_a22oi_*
set group [eco4_group $status_cell {nand2_a inv_a}]
set nand [eco4_take $group nand2_a]
set inverter [eco4_take $group inv_a]
set status_n [eco4_new_net eco4_status_passed_n]
set status [eco4_new_net eco4_status_passed]
eco4_connect $nand A $status_passed
eco4_connect $nand B $done_q
eco4_connect $nand Y $status_n
eco4_connect $inverter A $status_n
eco4_connect $inverter Y $status
eco4_connect $status_cell [[$status_pin getMTerm] getName] $status

# Route the changed nets. Every cell stays where it stands.
if {[llength [$block getInsts]] != $start_cells} {
  error "eco4: the cell count changed"
}
eco4_unroute_touched
global_route -end_incremental
eco4_route_clean 8

# Extract at both corners, and at the typical one for the power estimate
eco_extract end
eco_figures end
puts $report_file "eco4: groups_used [llength $::eco4_used_groups] [join $::eco4_used_groups ,]"
close $report_file
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ECO_END_DB)].end.typ.spef

# List the spares taken into the logic for the spare check
set used [open [file rootname $::env(ECO_END_DB)].used.txt w]
puts $used [join $::eco4_taken \n]
close $used

write_db $::env(ECO_END_DB)
write_sdc [file rootname $::env(ECO_END_DB)].sdc
write_def [file rootname $::env(ECO_END_DB)].def
