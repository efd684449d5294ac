set level_dir $::env(LEVEL_DIR)
set stage $::env(IMAGE_STAGE)

read_db $level_dir/$stage.odb
write_def $level_dir/$stage.def

set ::env(DEF_FILE) $level_dir/$stage.def
set ::env(IMAGE) $level_dir/$stage.png
set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r [file dirname [info script]]/layout_image.py >@ stdout 2>@ stderr
