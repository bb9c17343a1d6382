# Placement blockages back after global placement
set block [ord::get_db_block]
foreach box $::lifted_blockages {
  odb::dbBlockage_create $block {*}$box
}
