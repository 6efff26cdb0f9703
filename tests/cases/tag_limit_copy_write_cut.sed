# deliberate test bug: in the tag limit ECO's netlist, the write data input (A1) of the gate that
# loads issue.tag_limit_copy[2] is tied low, so a write no longer carries bit 10 of the data there
/^ AO21x1_ASAP7_75t_L tag_limit__244_ (\.A1(_014747_),/s/\.A1(_014747_)/.A1(1'b0)/
