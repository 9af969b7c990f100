module vt_heavy (a, y);
 input a;
 output [9:0] y;
 INVx1_ASAP7_75t_SL inverter0 (.A(a), .Y(y[0]));
 INVx1_ASAP7_75t_SL inverter1 (.A(a), .Y(y[1]));
 INVx1_ASAP7_75t_SL inverter2 (.A(a), .Y(y[2]));
 INVx1_ASAP7_75t_L inverter3 (.A(a), .Y(y[3]));
 INVx1_ASAP7_75t_L inverter4 (.A(a), .Y(y[4]));
 INVx1_ASAP7_75t_L inverter5 (.A(a), .Y(y[5]));
 INVx1_ASAP7_75t_L inverter6 (.A(a), .Y(y[6]));
 INVx1_ASAP7_75t_L inverter7 (.A(a), .Y(y[7]));
 INVx1_ASAP7_75t_L inverter8 (.A(a), .Y(y[8]));
 INVx1_ASAP7_75t_L inverter9 (.A(a), .Y(y[9]));
endmodule
