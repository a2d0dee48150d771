# ============================================================================
# rows.tcl : cell rows cut around the SRAMs
# ============================================================================

# Rows stay 3 um clear of the SRAMs above and below them. At 2.0 um, the
# NWell of the row under banks 10 and 11 came 1.57 um from the SRAMs' own
# (run r04; the kit's NW.b1 wants 1.8 um between NWells of different nets).
cut_rows -halo_width_x 2.0 -halo_width_y 3.0
