module voq_scheduler (core_clk, core_rst_n, fabric_clk, fabric_rst_n, cmd_valid, qm_notify_ready, qm_head_ready, fab_credit_ready);
 input core_clk;
 input core_rst_n;
 input fabric_clk;
 input fabric_rst_n;
 output cmd_valid;
 output qm_notify_ready;
 output qm_head_ready;
 output fab_credit_ready;

 wire toggle;
 DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(core_clk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_L valid_buffer (.A(toggle), .Y(cmd_valid));
 TIEHIx1_ASAP7_75t_L notify_tie (.H(qm_notify_ready));
 TIEHIx1_ASAP7_75t_L head_tie (.H(qm_head_ready));
 TIEHIx1_ASAP7_75t_L credit_tie (.H(fab_credit_ready));
endmodule
