# a patch that asks for more XNOR2 spares than the partition holds, which the ECO stage must refuse
for {set fold 0} {$fold < 40} {incr fold} {
  set high [register_output "s7_hash\[[expr {8 + $fold % 8}]\]"]
  set low [register_output "s7_hash\[[expr {$fold % 8}]\]"]
  spare_gate XNOR2 [list A $high B $low] exhausted_fold_$fold
}
