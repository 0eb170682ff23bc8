presetn after a drain timeout with clk_link stopped, then running again, and iso_req high | iso_ack low at
