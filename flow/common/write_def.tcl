# Database to DEF

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
puts "Wrote $::env(LAYOUT_DEF)"
