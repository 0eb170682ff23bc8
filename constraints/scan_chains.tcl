# Scan chains by clock: the pclk chains take the top indices, the rest clk_link
# About 1,200 pclk flops (APB registers and power sequencer) fill two chains.
set scan_chain_count 24
set scan_chains_pclk {22 23}
