# flat_top scan capture, planted with shift's scan_en
set scan_shift 1
source [file join [file dirname [info script]] test.sdc]
