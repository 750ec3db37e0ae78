read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# pin A of spare_0_nand0 left open
set inst [$block findInst spare_0_nand0]
if {$inst eq "NULL"} {
  error "no spare_0_nand0 in $::env(BAD_FROM)"
}
set pin [$inst findITerm A]
set net [$pin getNet]
set held [$net isDoNotTouch]
$net setDoNotTouch 0
$inst setDoNotTouch 0
$pin disconnect
$inst setDoNotTouch 1
$net setDoNotTouch $held

write_db $::env(BAD_TO)
