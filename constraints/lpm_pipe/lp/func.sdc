# lpm_pipe functional mode, low-power revision: the grade table's lp row
set speed_grade lp
source [file join [file dirname [info script]] .. func.sdc]
