/get_ports pass_out/d
$a set_input_delay 100 -clock clk [get_ports no_such_port]
