create_clock -name core_clk -period 0.85 [get_ports core_clk]
create_clock -name adc_clk0 -period 25 [get_ports adc_clk0]
set_clock_groups -asynchronous -group core_clk -group adc_clk0
set_input_delay 24.9 -clock adc_clk0 [get_ports {adc_data0[0] adc_data1[0]}]
set_max_delay 20 -to [get_ports result]
