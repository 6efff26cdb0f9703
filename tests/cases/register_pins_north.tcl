# The register port moved to the north edge, away from its south side.
set pin_plan {
  predictor west  {pred_valid pred_site}                      {0.42 1.00}
  l1i       west  {l1i_hit_valid l1i_hit_id l1i_req_valid l1i_req_data} {0.00 0.38}
  l2        east  {l2_req_valid l2_req_ready l2_req_data l2_credit_return l2_credit_tag l2_idle} {0.00 1.00}
  register  north {reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata} {0.25 0.75}
  scan_west north {{scan_in:0-7 scan_out:0-7}}               {0.00 0.46}
  clock     north {clk rst_n scan_en}                         {0.47 0.53}
  scan_east north {{scan_in:8-15 scan_out:8-15}}              {0.54 1.00}
}
