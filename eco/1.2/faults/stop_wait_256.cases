presetn in mid-traffic with clk_link running | expected by R+9
presetn in pclk cycle P+0 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+1 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+2 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+3 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+4 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+5 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+6 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+7 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+8 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+9 of an iso_req power-down, clk_link running | expected by R+9
presetn in pclk cycle P+21 of a power-up from iso_req falling at P, clk_link running | expected by R+9
presetn in pclk cycle P+22 of a power-up from iso_req falling at P, clk_link running | expected by R+9
presetn in pclk cycle P+23 of a power-up from iso_req falling at P, clk_link running | expected by R+9
presetn in pclk cycle P+24 of a power-up from iso_req falling at P, clk_link running | expected by R+9
presetn in pclk cycle P+25 of a power-up from iso_req falling at P, clk_link running | expected by R+9
presetn in pclk cycle P+26 of a power-up from iso_req falling at P, clk_link running | expected by R+9
