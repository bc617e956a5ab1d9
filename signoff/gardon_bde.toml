include = "signoff/gardon_bde.limits.toml"
design = "design.json"
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
