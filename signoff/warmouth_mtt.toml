# =============================================================================
# warmouth_mtt.toml
# Sign-off configuration of warmouth_mtt
# =============================================================================

include = "signoff/warmouth_mtt.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Flow results
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/results/asap7/warmouth_mtt/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/warmouth_mtt/base/6_final.odb"
gds   = "build/flow/results/asap7/warmouth_mtt/base/6_final.gds"

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# -----------------------------------------------------------------------------
# Seven-layer platform, derived by flow/platform/derive_platform.py
# -----------------------------------------------------------------------------

[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
gds = [
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_L_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_R_220121a.gds",
  "build/platform/asap7_m7/gds/asap7sc7p5t_28_SL_220121a.gds",
]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and the 16 chains are stitched by the flow"
