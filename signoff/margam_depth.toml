include = "signoff/margam_a.limits.toml"
design = "$copy/design.json"

# The RTL and bench at another staging depth, for the design and bench checks alone. make
# bench-depths writes each copy and runs it with -D copy=.
[vars]
copy = "build/depths/2"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
