# lpm_pipe scan shift, the same at every speed grade and in the low-power revision
source [file join [file dirname [info script]] .. shift.sdc]
