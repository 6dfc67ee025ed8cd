# Instances that share a name with a net are renamed, since a Verilog module keeps nets and
# instances in one name space. insert_buffer appends a number to the name that it is given, so
# a buffer named clock_delay_0 with 20787 appended meets a net named clock_delay_02 with 0787.

read_db $::env(TOP_BUILD)/routed.odb
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set new ${name}_cell
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  incr renamed
}
puts "names: $renamed instances renamed"
write_db $::env(TOP_BUILD)/routed_named.odb
