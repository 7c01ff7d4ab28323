# Layout picture for the run records

set database build/flow/4_place.odb
if {[info exists ::env(IMAGE_DATABASE)]} {
  set database $::env(IMAGE_DATABASE)
}
set def_file [file rootname $database].def
read_db $database
write_def $def_file

set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
exec klayout -zz -r flow/image.py -rd def_file=$def_file -rd lef_files=$lefs \
  -rd png_file=$::env(IMAGE_FILE) -rd width=900
