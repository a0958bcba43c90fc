read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# a port that has lost its pin shape
set port [$block findBTerm mac_valid]
foreach bpin [$port getBPins] {
  odb::dbBPin_destroy $bpin
}
write_db $::env(FAULT_DB)
