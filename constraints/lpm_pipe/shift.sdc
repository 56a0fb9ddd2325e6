# lpm_pipe scan shift
set scan_shift 1
source [file join [file dirname [info script]] test.sdc]
