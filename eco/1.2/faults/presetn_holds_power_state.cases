presetn in mid-traffic with clk_link running | expected by R+9
