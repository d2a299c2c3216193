# Group release

# Take repair cells out of the groups of the cells they were made from where
# they stand outside the group's region. Detailed placement would otherwise
# pull them into the region, up to the whole die's width away from the pins
# they were placed to serve.
set released 0
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr released
      if {$released <= 5} {
        utl::info FLW 966 "groups: [$inst getName] released from [$group getName]"
      }
    }
  }
}
utl::info FLW 967 "groups: $released cells outside their regions released"
