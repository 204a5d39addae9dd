read_db $::env(ODB)
set block [ord::get_db_block]

# CSR INPUTS OPEN
# Each csr_ input keeps its net, and the net loses every load.
foreach bterm [$block getBTerms] {
  if {![string match csr_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    $iterm disconnect
  }
}

# SCAN OUTPUTS RENAMED
foreach bit {0 1 2 3} {
  [$block findBTerm "scan_out\[$bit\]"] rename "test_out\[$bit\]"
}

write_db $::env(BAD_ODB)
