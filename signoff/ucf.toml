# ============================================================================
# ucf.toml : sign-off configuration of the ucf block
# ============================================================================

include = ["signoff/ucf.limits.toml", "signoff/ucf_common.toml"]

[files]
synth = "build/ucf/synth.v"
odb   = "build/ucf/final.odb"
gds   = "build/ucf/final.gds"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes these into build/ucf/views before the sign-off run
[[rebuilt]]
committed = "views/ucf.lef"
built     = "build/ucf/views/ucf.lef"

[[rebuilt]]
committed = "views/ucf_*.lib"
built     = "build/ucf/views/ucf_*.lib"

[[rebuilt]]
committed = "views/ucf_spares.csv"
built     = "build/ucf/views/ucf_spares.csv"
