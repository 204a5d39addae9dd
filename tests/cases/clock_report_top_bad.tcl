read_db $::env(ODB)
set block [ord::get_db_block]

# U_SLICE2 RESPONSE OUTPUTS OPEN
foreach iterm [[$block findInst u_slice2] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[string match rsp_* $name] && ![string match rsp_ack_* $name] && [$iterm getIoType] eq "OUTPUT"} {
    $iterm disconnect
  }
}

# U_SLICE3 RENAMED
[$block findInst u_slice3] rename u_slice7

write_db $::env(BAD_ODB)
