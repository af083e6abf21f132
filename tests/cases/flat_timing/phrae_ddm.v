module ddm_band (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire reset_n, input_q, stage_1, stage_2, stage_3, stage_4, stage_5, stage_6;

  sg13g2_tiehi u_tie (.L_HI(reset_n));
  sg13g2_dfrbpq_1 u_input (.CLK(core_clk), .D(d), .RESET_B(reset_n), .Q(input_q));
  sg13g2_buf_1 u_stage_1 (.A(input_q), .X(stage_1));
  sg13g2_buf_1 u_stage_2 (.A(stage_1), .X(stage_2));
  sg13g2_buf_1 u_stage_3 (.A(stage_2), .X(stage_3));
  sg13g2_buf_1 u_stage_4 (.A(stage_3), .X(stage_4));
  sg13g2_buf_1 u_stage_5 (.A(stage_4), .X(stage_5));
  sg13g2_buf_1 u_stage_6 (.A(stage_5), .X(stage_6));
  sg13g2_dfrbpq_1 u_output (.CLK(core_clk), .D(stage_6), .RESET_B(reset_n), .Q(q));
endmodule

module phrae_ddm (core_clk, adc_clk0, adc_data0, adc_data1, result, band_result);
  input core_clk;
  input adc_clk0;
  input [0:0] adc_data0;
  input [0:0] adc_data1;
  output result;
  output band_result;
  wire launch_q, stage_1, stage_2, stage_3, capture_q, second_q, lane_q, reset_n;

  sg13g2_tiehi u_tie (.L_HI(reset_n));
  sg13g2_dfrbpq_1 u_core_launch (.CLK(core_clk), .D(capture_q), .RESET_B(reset_n), .Q(launch_q));
  sg13g2_buf_1 u_stage_1 (.A(launch_q), .X(stage_1));
  sg13g2_buf_1 u_stage_2 (.A(stage_1), .X(stage_2));
  sg13g2_buf_1 u_stage_3 (.A(stage_2), .X(stage_3));
  sg13g2_dfrbpq_1 u_core_capture (.CLK(core_clk), .D(stage_3), .RESET_B(reset_n), .Q(result));
  sg13g2_dfrbpq_1 u_lane_capture (.CLK(adc_clk0), .D(adc_data0[0]), .RESET_B(reset_n), .Q(capture_q));
  sg13g2_dfrbpq_1 u_second_capture (.CLK(adc_clk0), .D(adc_data1[0]), .RESET_B(reset_n), .Q(second_q));
  sg13g2_dfrbpq_1 u_lane_register (.CLK(adc_clk0), .D(capture_q), .RESET_B(reset_n), .Q(lane_q));
  ddm_band u_band0 (.core_clk(core_clk), .d(launch_q), .q(band_result));
endmodule
