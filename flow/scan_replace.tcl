# Scan flop swap

# Each flop takes its scan twin of the same drive. The scan enable joins the
# flops now, and the chains are stitched once the flops have places.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 931 "scan: no port scan_en"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master_name]} {
    # The twin has more pins, so the flop is made anew under its name
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
  } elseif {[string match sg13g2_df* $master_name] || [string match {sg13g2_dl[hl][qr]*} $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}

# Flops and latches without a scan twin would stay off the chains
if {$left ne {}} {
  utl::error FLW 933 "scan: no scan twin for [llength $left] cells, such as [lindex $left 0]"
}
utl::info FLW 934 "scan: $swapped flops replaced by scan flops"
