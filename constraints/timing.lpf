# ============================================================================
# timing.lpf : clock frequencies of the receiver top level
# ============================================================================

# The packer derives the PLL and divider outputs from the port frequencies.
# Each fabric clock is also constrained by its net name, because routing a
# placed netlist on its own skips the packer and would otherwise time every
# clock at the tool's 12 MHz default.

# Reference, core and decoder clocks
FREQUENCY PORT "ref_clk"    30.72  MHZ;
FREQUENCY NET  "core_clk"   46.08  MHZ;
FREQUENCY NET  "dec_clk"    61.44  MHZ;

# Link groups, forwarded clock at 245.76 MHz, link_clk from CLKDIVF
FREQUENCY PORT "link_l_clk"                 245.76 MHZ;
FREQUENCY PORT "link_r_clk"                 245.76 MHZ;
FREQUENCY NET  "u_link.g_group[0].link_clk" 122.88 MHZ;
FREQUENCY NET  "u_link.g_group[1].link_clk" 122.88 MHZ;

# Board clock for Ethernet and SDRAM
FREQUENCY PORT "board_clk"     25  MHZ;
FREQUENCY NET  "eth_clk"       125 MHZ;
FREQUENCY NET  "eth_clk_90"    125 MHZ;
FREQUENCY NET  "sdram_clk_int" 100 MHZ;
FREQUENCY NET  "sdram_clk_pin" 100 MHZ;

# RGMII receive clock from the PHY
FREQUENCY PORT "rgmii_rxc"    125 MHZ;
FREQUENCY NET  "rgmii_rx_clk" 125 MHZ;
