# OUTLINE
set start_utilization 0.66
set aspect_width 3.0
set aspect_height 2.0
set core_margin 2.16            ;# die to core, on every side
set outline_step_x 0.432        ;# sites and M5 tracks
set outline_step_y 2.16         ;# rows and M4 tracks
set outline_offset_y 1.08
# The outline was frozen with the RTL, at 66% of the cells of that netlist. Later
# RTL changes keep it, and the starting utilization may not pass the 66.31% that
# the netlist of the freeze gave in it.
set frozen_core {260.928 171.720}
set frozen_utilization 0.6631

# MACRO ROWS
set trigger_pattern *trig_b%d_w%d
set descriptor_pattern *desc_b%d_h%d
set pin_channel 8.0
set pair_gap 1.08                ;# between pairs standing back to back
set stack_gap 0.48               ;# between stacked descriptor banks, on the M4 grid
set macro_halo 0.54
set least_tapped_row 14.0
# North row mirrored about the band axis, so that address and clock pins of
# every macro face the band.
set north_orient {mirrored R180 upright MX}
set south_orient {mirrored MY upright R0}

# TRACKER AND ISSUE REGION
set region_name tracker_issue
set region_instances {tracker[./]* issue[./]*}
# The members fill the region to this share of the design's density, so that
# the buffers that placement adds among them leave the registers inside.
set region_fill 0.9

# PINS
# Interface, edge, ports in order, span as a share of the usable edge. West and
# east edges are usable between the macro rows only.
set pin_plan {
  predictor west  {pred_valid pred_site}                      {0.42 1.00}
  l1i       west  {l1i_hit_valid l1i_hit_id l1i_req_valid l1i_req_data} {0.00 0.38}
  l2        east  {l2_req_valid l2_req_ready l2_req_data l2_credit_return l2_credit_tag l2_idle} {0.00 1.00}
  register  south {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {0.25 0.75}
  scan_west north {{scan_in:0-7 scan_out:0-7}}               {0.00 0.46}
  clock     north {clk rst_n scan_en}                         {0.47 0.53}
  scan_east north {{scan_in:8-15 scan_out:8-15}}              {0.54 1.00}
}
set pin_edge_clearance 2.0      ;# from a macro row or core corner
