# South-edge pin order

# AXI4 fields of each group in signal-table order
set axi_fields {
  ar {arid araddr arlen arsize arburst arlock arcache arprot arqos arvalid arready}
  aw {awid awaddr awlen awsize awburst awlock awcache awprot awqos awvalid awready}
  w  {wdata wstrb wlast wvalid wready}
  r  {rid rdata rresp rlast rvalid rready}
  b  {bid bresp bvalid bready}
}

# Groups in each third of the south edge, from west to east
# The second revision swaps W with AR and AW. R and B keep the middle third in both.
set south_thirds(base) {{ar aw} {r b} {w}}
set south_thirds(eco)  {{w} {r b} {ar aw}}
