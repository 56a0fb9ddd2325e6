# lpm_top scan capture
set scan_shift 0
source [file join [file dirname [info script]] test.sdc]
