# Sign-off of the tile
include = "signoff/tkl_tile.limits.toml"
design = "designs/tkl_tile.json"
patience = 2.0

[files]
synth = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/1_synth.v"
odb = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/6_final.odb"
gds = "build/tkl_tile/results/ihp-sg13g2/tkl_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tkl_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tkl_tile.shift.sdc"]

# Memories of the top, which the tile's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
