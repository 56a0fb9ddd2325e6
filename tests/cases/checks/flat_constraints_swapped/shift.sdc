# flat_top scan shift, planted with capture's scan_en
set scan_shift 0
source [file join [file dirname [info script]] test.sdc]
