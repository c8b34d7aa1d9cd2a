# Top abstract from its signed-off database

read_db $::env(HANDOFF_ODB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: wrote $::env(HANDOFF_LEF)"
