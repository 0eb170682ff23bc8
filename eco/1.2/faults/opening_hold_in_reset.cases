presetn with edge 1 at E+0, E the first pclk edge after clk_link stopped in a power-up as the clamps opened, clamps open or opening | the third edge after the clamps opened
