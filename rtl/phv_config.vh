// Build-wide sizes
`ifndef PHV_CONFIG_VH
`define PHV_CONFIG_VH

`define PHV_NUM_COLUMNS 18
`define PHV_TILE_CHAINS 20
`define PHV_TOP_CHAINS 15

`endif
