# Stage layout as DEF

set stem $::env(STAGE_STEM)
read_db $::env(RESULTS_DIR)/$stem.odb
write_def $::env(RESULTS_DIR)/$stem.def
puts "Wrote $::env(RESULTS_DIR)/$stem.def"
