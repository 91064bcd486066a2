# Top, 1 GHz grade, scan shift

# Shift as in the 800 MHz grade, since the tester's rate does not change
source [file join [file dirname [info script]] .. riesa_tss shift.sdc]
