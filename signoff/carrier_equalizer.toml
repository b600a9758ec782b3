include = "signoff/carrier_equalizer.limits.toml"
design = "designs/carrier_equalizer.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
