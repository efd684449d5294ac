# technology file, with the LEF paths relative to the DEF's folder
set level_dir $::env(LEVEL_DIR)
set lyt $level_dir/final.lyt
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) --output $lyt --reference-dir $level_dir \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# kit cells first, then the slice
set streams $::env(GDS_FILES)
lappend streams $::env(SLICE_GDS)
exec $::env(PYTHON_EXE) [file dirname [info script]]/stream.py \
  --def $level_dir/final.def --tech $lyt --top $::env(DESIGN_NAME) --out $level_dir/final.gds \
  --allow-empty $::env(GDS_ALLOW_EMPTY) {*}$streams >@ stdout 2>@ stderr
