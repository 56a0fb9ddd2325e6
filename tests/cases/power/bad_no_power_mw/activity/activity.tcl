set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(req_valid)" {2e+08 0.75}
set "::so::activity(upd_valid)" {1e+07 0.02}
set "::so::activity(s1_key\[3\]\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(s1_key\[3\]\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(u_tenant_dir.u_ram.ce_in)" {2e+08 0.6}
set "::so::activity(u_tenant_dir.u_ram.we_in)" {1e+06 0.01}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
