# Pin order on each edge. A bus is written with its range, most significant bit first, and
# its bits take consecutive places. The floorplan does not read these lists: make pin-order
# writes flow/pin_order.csv from them, and the floorplan places the pins from that file.

# West edge, south to north: back end and DMA, on M4 and M6
set west_pins {
    rel_valid rel_ready rel_data[23:0]
    wcmd_valid wcmd_ready wcmd_data[95:0]
    c2h_valid c2h_ready c2h_data[127:0]
    cpl_valid cpl_ready cpl_data[143:0]
}

# East edge, south to north: TCP engine, on M4 and M6
set east_pins {
    win_valid win_ready win_data[47:0]
    hdr_valid hdr_ready hdr_data[223:0]
}

# North edge, west to east, on M5 and M7. The scan chains of clk run in strips from west to
# east, so their pins are spread over the edge in chain order. The clocks, resets, scan
# enable, APB and the pclk chain stand together over the middle of the hot set, where the APB
# registers, the idle controller and the root clock gates are placed.
set north_west_pins {
    scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]
    scan_in[4] scan_out[4] scan_in[5] scan_out[5] scan_in[6] scan_out[6] scan_in[7] scan_out[7]
}
set north_middle_pins {
    scan_in[16] scan_out[16] presetn pclk
    apb_sel apb_enable apb_write apb_addr[11:0] apb_wdata[31:0]
    apb_rdata[31:0] apb_ready apb_slverr
    clk rst_n scan_en
}
set north_east_pins {
    scan_in[8] scan_out[8] scan_in[9] scan_out[9] scan_in[10] scan_out[10] scan_in[11] scan_out[11]
    scan_in[12] scan_out[12] scan_in[13] scan_out[13] scan_in[14] scan_out[14] scan_in[15] scan_out[15]
}
