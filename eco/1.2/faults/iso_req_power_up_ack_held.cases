iso_req raised again in pclk cycle P+18 of a power-up from iso_req falling at P, clk_link running | not lowered by an iso_req seen in the power-up
iso_req raised again in pclk cycle P+19 of a power-up from iso_req falling at P, clk_link running | not lowered by an iso_req seen in the power-up
iso_req raised again in pclk cycle P+20 of a power-up from iso_req falling at P, clk_link running | not lowered by an iso_req seen in the power-up
iso_req raised again in pclk cycle P+21 of a power-up from iso_req falling at P, clk_link running | not lowered by an iso_req seen in the power-up
