include = "signoff/srs_partition.limits.toml"
design = "designs/srs_partition.json"

[files]
synth = "build/srs_partition/synth.v"
def = "build/srs_partition/final.def"
gds = "build/srs_partition/final.gds"

# Partition ports are registered on both sides, so the top's relay and the
# spine wire get 65% of the period in every mode, and the partition keeps
# the rest less the uncertainty.
[[timing.port]]
name = "*"
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/srs_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srs_partition_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/srs_partition_bist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# The top's bench drives the partition where it stands, so the top's table
# banks need their model too.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
