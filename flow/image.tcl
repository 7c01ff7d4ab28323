# Placement picture for the run records

read_db build/flow/4_place.odb
write_def build/flow/4_place.def

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r flow/image.py -rd def_file=build/flow/4_place.def -rd lef_files=$lefs \
  -rd png_file=$::env(IMAGE_FILE) -rd width=900
