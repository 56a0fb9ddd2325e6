# flat_top scan shift, on a design whose scan_en reaches no SE pin
set scan_shift 1
source [file join [file dirname [info script]] test.sdc]
