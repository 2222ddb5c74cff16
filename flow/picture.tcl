# Placement picture for runs/: the placed database as DEF, drawn by flow/picture.py with KLayout

set build $::env(BUILD_DIR)
source $build/kit.tcl
read_db $build/3_3_repair.odb
write_def $build/3_3_repair.def
exec $::env(PYTHON_EXE) flow/picture.py $build/3_3_repair.def $::env(PICTURE) $kit(SC_LEF) {*}$kit(ADDITIONAL_LEFS)
