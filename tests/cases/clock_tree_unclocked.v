module voq_scheduler (core_clk, fabric_clk, qm_data, cmd_data);
 input core_clk;
 input fabric_clk;
 input qm_data;
 output cmd_data;

 wire fabric_stub;
 wire stage0;
 wire stage1;
 wire stage2;
 BUFx2_ASAP7_75t_L fabric_buffer (.A(fabric_clk), .Y(fabric_stub));
 DFFHQNx1_ASAP7_75t_L port_flop (.CLK(core_clk), .D(qm_data), .QN(stage0));
 DFFHQNx1_ASAP7_75t_L inner_flop (.CLK(core_clk), .D(stage0), .QN(stage1));
 DFFHQNx1_ASAP7_75t_L stray_flop (.CLK(qm_data), .D(stage1), .QN(stage2));
 BUFx2_ASAP7_75t_L output_buffer (.A(stage2), .Y(cmd_data));
endmodule
