# Top, 1 GHz grade, functional mode with VDD_SHD off

source [file join [file dirname [info script]] func.sdc]

# Hold every clamp-enable register closed (open = 0, so QN = 1). With
# VDD_SHD off the run state stays OFF, so the clamps hold every partition
# output at zero, the partitions' handshake inputs are gated low and their
# resets stay asserted. This leaves the paths that still switch: the top's
# own logic, which must keep timing with the partitions dark.
set_case_analysis 1 [get_pins {u_clamp_north*.open*/QN u_clamp_south*.open*/QN}]
