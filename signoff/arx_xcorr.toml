# Correlator partition
include = "signoff/arx_xcorr.limits.toml"
design = "designs/arx_xcorr.json"

[files]
synth = "build/arx_xcorr/1_synth.v"
odb = "build/arx_xcorr/6_final.odb"
gds = "build/arx_xcorr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/arx_xcorr.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/arx_xcorr.sdc"]
