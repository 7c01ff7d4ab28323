# DEF of the final database for streaming

read_db $::env(GDS_DATABASE)
write_def $::env(GDS_DEF)
