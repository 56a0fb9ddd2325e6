# member-select rehearsal: each bit of the hash's high byte folded with the bit eight below it, ahead of
# the multiplier
# The hash registers have QN alone, and the multiplier's gates already take the complement of each hash
# bit, so each fold is an XNOR of the two registers' QN nets, which gives the complement of the folded bit.
for {set bit 8} {$bit < 16} {incr bit} {
  set high [register_output "s7_hash\[$bit\]"]
  set low [register_output "s7_hash\[[expr {$bit - 8}]\]"]
  set fold [spare_gate XNOR2 [list A $high B $low] eco1_hash_fold_$bit]
  move_loads $high $fold
}
