# DEF of a stage's database, for pictures: DEF_ODB in, DEF_OUT out
source [file join [file dirname [info script]] load.tcl]
read_technology
read_db $::env(DEF_ODB)
write_def $::env(DEF_OUT)
