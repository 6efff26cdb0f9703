# An output budget on a misspelled port, which matches nothing.
set_output_delay 400 -clock clk [get_ports l2_req_vaild]
