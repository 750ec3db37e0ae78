read_db $::env(BAD_FROM)
set block [ord::get_db_block]

# output Y of the unused spare_1_inv0 on a new net
set inst [$block findInst spare_1_inv0]
if {$inst eq "NULL"} {
  error "no spare_1_inv0 in $::env(BAD_FROM)"
}
set net [odb::dbNet_create $block eco4_stray]
$inst setDoNotTouch 0
[$inst findITerm Y] connect $net
$inst setDoNotTouch 1

write_db $::env(BAD_TO)
