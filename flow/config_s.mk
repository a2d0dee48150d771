# ============================================================================
# config_s.mk : derivative S settings, trk_chip in a smaller die
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = trk_s

# Revision B's hold uncertainty and transition limit from the start
export TRK_REV = B

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Revision A's core width, and 434 rows for 70% starting utilization with
# the same cells and SRAMs. The ring keeps its 370 um.
export DIE_AREA  = 0 0 2520 2382
export CORE_AREA = 370.08 370.44 2150.40 2010.96

# The east side holds the link pads with the I/O supplies only. The core
# supplies go north.
export TRK_EAST_PADS = lnk_rxd[0] lnk_rxd[1] lnk_rxd[2] lnk_rxd[3] lnk_rxd[4] lnk_rxd[5] \
	lnk_rxd[6] lnk_rxd[7] lnk_rx_valid lnk_rx_ready IOVDD lnk_tx_valid lnk_txd[0] lnk_txd[1] \
	lnk_txd[2] IOVSS lnk_txd[3] lnk_txd[4] lnk_txd[5] lnk_txd[6] lnk_txd[7]

# Bands A and C hold their units' measured cell area at the density of the
# whole design (0.595), and band B takes the rest of the free height.
export TRK_BAND_A = 242.8
export TRK_BAND_C = 241.1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
