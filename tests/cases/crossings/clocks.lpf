FREQUENCY PORT "rx_clk" 150 MHz;
FREQUENCY PORT "coef_clk" 90 MHz;
