read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# cluster 0 without its xor
# the tie net is dont_touch like the spares, so its mark is lifted while the cell goes
set inst [$block findInst spare_0_xor]
if {$inst eq "NULL"} {
  error "no spare_0_xor in $::env(BAD_FROM)"
}
set net [[$inst findITerm A] getNet]
set held [$net isDoNotTouch]
$net setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$net setDoNotTouch $held

write_db $::env(BAD_TO)
