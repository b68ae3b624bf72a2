read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# The VDD pin of the first logic cell by name is taken off its net.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set pin [$inst findITerm VDD]
if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
  puts "unconnected_supply: [$inst getName] has no connected VDD pin"
  exit 1
}
$pin disconnect
puts "unconnected_supply: VDD of [$inst getName] ([[$inst getMaster] getName]) on no net"

write_db $::env(BAD_ODB)
