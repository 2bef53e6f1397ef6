# Database of the filled layout, read from its DEF
source flow/lefs.tcl
read_def $::env(DEF)
puts "fill_db: [llength [[ord::get_db_block] getFills]] fill shapes"
write_db $::env(OUT)
