# lpm_pipe functional mode, 1.1 GHz speed grade
set speed_grade fast
source [file join [file dirname [info script]] .. func.sdc]
