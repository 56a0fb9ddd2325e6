# lpm_top scan capture, the same at every speed grade and in the low-power revision
source [file join [file dirname [info script]] .. capture.sdc]
