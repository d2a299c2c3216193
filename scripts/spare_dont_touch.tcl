# Dont-touch flags of the spare cells

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set out [open $::env(SPARES_DONT_TOUCH) w]
puts $out "design [$block getName]"

# List each spare and tie, and each signal net on their pins
set instances 0
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  puts $out "instance [$inst getName] [$inst isDoNotTouch]"
  incr instances
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] [$net isDoNotTouch]
    }
  }
}
dict for {name flag} $nets {
  puts $out "net $name $flag"
}
puts $out "end $instances [dict size $nets]"
close $out
puts "spare-dont-touch: $instances spare instances and [dict size $nets] nets written to $::env(SPARES_DONT_TOUCH)"
