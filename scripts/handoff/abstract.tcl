# Abstract of the top

source [file join [file dirname [info script]] session.tcl]

read_abstracts
read_def $::env(DEF)

# Block every layer that the top occupies, as the partition's abstract does
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
say "wrote $::env(LEF_OUT)"
