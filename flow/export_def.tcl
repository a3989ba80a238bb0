# Layout export as DEF

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
puts "Export: $::env(LAYOUT_DEF)"
