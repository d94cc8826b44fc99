# SITE AND TRACKS
set site CoreSite
set row_height 3.78
# The kit's tracks miss the cell grid, so every signal layer gets the site pitch across and the pin pitch along.
set track_pitch {0.48 0.42}
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set upper_layers {TopMetal1 TopMetal2}

# SCAN FLOPS
set scan_flops {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# PORT BUFFERS
set port_buffer sg13g2_buf_2
set port_buffer_pattern sg13g2_buf_*
set mode_delay_cell sg13g2_dlygate4sd1_1

# TIE CELLS
set tie_outputs {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
set tie_fanout 8                   ;# the kit's fanout limit

# SUPPLIES
set supply_pins {
    VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
    VSS {^VSS$ ^VSS!$}
}
