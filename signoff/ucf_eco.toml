# ============================================================================
# ucf_eco.toml : sign-off configuration of a metal-only ECO
# ============================================================================

# signoff run signoff/ucf_eco.toml -D base=build/ucf -D eco=build/eco
include = ["signoff/ucf.limits.toml", "signoff/ucf_common.toml"]
name    = "ucf"

# synth is the base's netlist for a patch that keeps the function, and the
# resynthesised RTL's for one that changes it
[vars]
base  = "build/ucf"
eco   = "build/eco"
synth = "$base/synth.v"

[files]
synth = "$synth"
odb   = "$eco/final.odb"
gds   = "$eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Spares, fill and taps stay where the base has them, so only the metal
# layers may change
[frozen]
start = "$base/final.odb"
keep  = ["base_layers", "pins", "outline"]
