# The kit's full rule deck, extra rules included, on the final GDS.
# saloum_sync.toml runs the rules as at a release, which leaves the extra
# ones out above 10,000 cells, and a setting of an included file can't be
# changed, so this file repeats what the deck check reads: the files and the
# SRAMs. It serves only 'make full-deck', which runs its rule check alone,
# into a folder of its own.
include = "signoff/saloum_sync.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/syn/saloum_sync.v"
def = "$build/pd/final.def"
gds = "$build/pd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[decks]
extra_rules = true
