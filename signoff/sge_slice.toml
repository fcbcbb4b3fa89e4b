# Rodezite-SGE slice partition: sign-off configuration
include = "signoff/sge_slice.limits.toml"
design = "designs/sge_slice.json"

[vars]
grade = "eol"

[files]
synth = "build/synth/sge_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

# One constraints file serves both modes; it reads SIGNOFF_MODE. The grade is
# end of life unless the run is given -D grade=fresh.
[[mode]]
name = "func"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_slice.sdc"]
vars = { SGE_GRADE = "$grade" }

# Port budgets
# Every slice port has a register at both ends. The top's side takes 60% of the
# period (its clock-to-output, the slice-to-top clock mismatch and the spine
# wiring), the slice the rest less uncertainty. The top drives each input from
# a buffer and each output sees a register input and the spine wire.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The kit's fakeram7_128x64 is an empty stub and its fakeregfile model has other
# ports, so all three memories use our own models.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after the first global placement"
