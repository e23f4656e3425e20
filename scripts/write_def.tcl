# DEF of a flow database, for pictures and outside tools
source flow/libraries.tcl
read_db $::env(PICTURE_DB)
write_def $::env(PICTURE_DEF)
