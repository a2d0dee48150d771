# ===========================================================================
# trk.toml : sign-off configuration of revision A
# ===========================================================================

include = "signoff/trk.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/trk/results/ihp-sg13g2/trk_chip/base/1_2_yosys.v"
odb   = "build/trk/results/ihp-sg13g2/trk_chip/base/6_final.odb"
gds   = "build/trk/results/ihp-sg13g2/trk_chip/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/trk.sdc"]
vars = { TRK_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/trk.sdc"]
vars = { TRK_MODE = "shift" }

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

# ---------------------------------------------------------------------------
# Pad libraries by corner
# ---------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
