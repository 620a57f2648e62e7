# Correlator partition
include = "signoff/arx_xcorr.limits.toml"
design = "designs/arx_xcorr.json"

[files]
synth = "build/arx_xcorr/1_synth.v"
odb = "build/arx_xcorr/6_final.odb"
gds = "build/arx_xcorr/6_final.gds"

# The partition is tested where it stands, by the top's bench, which needs the pads'
# Liberty and the macros' models
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/arx_xcorr.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "tb/models/arx_sram_model_core.v"]
