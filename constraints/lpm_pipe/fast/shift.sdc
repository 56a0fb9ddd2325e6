# lpm_pipe scan shift, the same at every speed grade
source [file join [file dirname [info script]] .. shift.sdc]
