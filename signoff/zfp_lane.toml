include = "signoff/zfp_lane.limits.toml"
design = "designs/zfp_lane.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# only for the bench, which builds the whole top around the lane
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
