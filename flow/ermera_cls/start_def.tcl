# DEF of a saved database

read_db $::env(START_DB)
write_def $::env(START_DEF)
puts "start: wrote $::env(START_DEF) from $::env(START_DB)"
