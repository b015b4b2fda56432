# Release 1.0: the RTL and bench of this checkout and the database of make gds.
design = "design.json"

[files]
synth = "build/conv3d/synth/conv3d.v"
def = "build/conv3d/final/conv3d.def"
gds = "build/conv3d/final/conv3d.gds"
