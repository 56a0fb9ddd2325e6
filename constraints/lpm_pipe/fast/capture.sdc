# lpm_pipe scan capture, the same at every speed grade
source [file join [file dirname [info script]] .. capture.sdc]
