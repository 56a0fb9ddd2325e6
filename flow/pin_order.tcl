# order of the partition's pins along its edges, west to east; an empty name is a free slot

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# The request keeps the order of the top's die pins above it, so the 32 address bits that the
# partition never sees (addr[63:32] at the top) leave free slots between req_addr[31] and req_addr[32].
proc request_pins {} {
  return [concat req_valid req_ready [bus req_tenant 8] req_family [bus req_addr 32] \
    [lrepeat 32 {}] [lrange [bus req_addr 96] 32 end] [bus req_hash 16] [bus req_tag 8]]
}

proc response_pins {} {
  return [concat rsp_valid [bus rsp_tag 8] [bus rsp_nexthop 14] [bus rsp_level 3]]
}

# Each chain's input and output sit side by side, and the chain starts and ends beside them.
proc scan_pins {count {first 0}} {
  set pins {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}

proc update_pins {} {
  return [concat [scan_pins 6] test_mode scan_en rst_n \
    upd_valid [bus upd_wr_target 3] [bus upd_wr_addr 9] upd_bm_we [bus upd_bm_addr 7] \
    [bus upd_rd_target 3] [bus upd_rd_addr 9] upd_rd_sel upd_clear_last \
    [bus upd_wr_data 128] [bus upd_bm_data 64]]
}

proc readback_pins {} {
  return [concat rbk_valid [bus rbk_data 128]]
}
