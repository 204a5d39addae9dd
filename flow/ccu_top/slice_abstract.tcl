read_db $::env(SLICE_DB)

# PORT NAMES
# Synthesis splits the slice's bus ports into scalars named like bus bits, and the top's netlist can bind
# neither the abstract's pins nor the timing view's to its bus connections. The views take the bus-bit
# names, and a session that reads the renamed database back groups them into buses again.
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set plain [string map {\\ {}} $name]
  if {$plain ne $name} {
    $bterm rename $plain
  }
}
write_db $::env(PORTS_DB)
