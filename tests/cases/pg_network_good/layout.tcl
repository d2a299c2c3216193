# Static drop of the case's layout

# Read the layout
set here [file dirname [file normalize [info script]]]
read_lef $here/tech.lef
read_lef $here/cells.lef
read_def $here/block.def

# Set the supplies and the power of each cell but the tap
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0
set watts {ff0 120e-6 i0 30e-6 ff1 100e-6 i1 20e-6 ff2 90e-6 ff3 140e-6 i2 40e-6}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $watts [$inst getName]]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts [$inst getName]]
  }
}

# Solve the net, fed at its block pin
analyze_power_grid -net $net -voltage_file $net.voltage.csv -enable_em -em_outfile $net.current.csv
