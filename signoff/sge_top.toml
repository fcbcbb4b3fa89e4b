# Rodezite-SGE top level: sign-off configuration
include = "signoff/sge_top.limits.toml"
design = "design.json"

[vars]
grade = "eol"

[files]
synth = "build/synth/sge_top.v"
def = "build/topflow/final.def"
gds = "build/topflow/final.gds"

# One constraints file serves both modes; it reads SIGNOFF_MODE. The grade is
# end of life unless the run is given -D grade=fresh.
[[mode]]
name = "func"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/sge_top.sdc"]
vars = { SGE_GRADE = "$grade" }

# Port budgets beyond the specification's
# The router and weight-gradient links keep their budgets in shift mode, where
# the SDC gives them the same delays. The tester takes 40% of the period of the
# scan clock on each side (clk for chains 0 to 66, ring_clk for chain 67).
# Every port sees the tile's BUFx4 and 4 fF.
[[timing.port]]
name = "router_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "wgrad_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The slices are hardened blocks, timed by their own views
[[macro]]
name = "sge_slice"
lef = "build/slice/abstract/sge_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/abstract/sge_slice_slow.lib", typical = "build/slice/abstract/sge_slice_typical.lib", fast = "build/slice/abstract/sge_slice_fast.lib" }

# The memories inside each slice. The kit's fakeram7_128x64 is an empty stub
# and its fakeregfile model has other ports, so all three use our own models.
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
reason = "the top's flops are swapped to scan flops after the floorplan and its chains 64 to 67 are stitched after global placement; chains 0 to 63 pass to the slices"

# Clock crossings between clk and ring_clk, and the two reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "reset pins, asynchronous at the pins, each into its own domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake_ring.request", "u_ring.u_handshake_core.acknowledge", "u_ring.u_ring_reset_sync.q", "u_ring.u_core_reset_ring_sync.q", "u_reset.u_sync.q"]
reason = "handshake levels and reset terms, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_handshake_ring.request_write", "u_ring.u_handshake_ring.request_register", "u_ring.u_handshake_ring.request_data", "u_ring.u_handshake_core.acknowledge_data"]
reason = "request fields and read data, held still while request or acknowledge is high and copied on the synchronized level"

# Supply feed points
# Bumps of 16 um sit on a 50 um grid for each net, VSS half a pitch off VDD,
# and three M9 straps run under each pad. Each point is on a strap under a
# pad. The lines below are written by flow/sge_top/power_sources.tcl from the
# placed DEF; rerun it when the outline or the grid changes.
[power]
sources.VDD = [
  ["M9", 30.000, 19.000],
  ["M9", 30.000, 25.000],
  ["M9", 30.000, 31.000],
  ["M9", 25.000, 19.000],
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 31.000],
  ["M9", 20.000, 19.000],
  ["M9", 20.000, 25.000],
  ["M9", 20.000, 31.000],
  ["M9", 30.000, 69.000],
  ["M9", 30.000, 75.000],
  ["M9", 30.000, 81.000],
  ["M9", 25.000, 69.000],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 81.000],
  ["M9", 20.000, 69.000],
  ["M9", 20.000, 75.000],
  ["M9", 20.000, 81.000],
  ["M9", 30.000, 119.000],
  ["M9", 30.000, 125.000],
  ["M9", 30.000, 131.000],
  ["M9", 25.000, 119.000],
  ["M9", 25.000, 125.000],
  ["M9", 25.000, 131.000],
  ["M9", 20.000, 119.000],
  ["M9", 20.000, 125.000],
  ["M9", 20.000, 131.000],
  ["M9", 30.000, 169.000],
  ["M9", 30.000, 175.000],
  ["M9", 30.000, 181.000],
  ["M9", 25.000, 169.000],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 181.000],
  ["M9", 20.000, 169.000],
  ["M9", 20.000, 175.000],
  ["M9", 20.000, 181.000],
  ["M9", 30.000, 219.000],
  ["M9", 30.000, 225.000],
  ["M9", 30.000, 231.000],
  ["M9", 25.000, 219.000],
  ["M9", 25.000, 225.000],
  ["M9", 25.000, 231.000],
  ["M9", 20.000, 219.000],
  ["M9", 20.000, 225.000],
  ["M9", 20.000, 231.000],
  ["M9", 30.000, 269.000],
  ["M9", 30.000, 275.000],
  ["M9", 30.000, 281.000],
  ["M9", 25.000, 269.000],
  ["M9", 25.000, 275.000],
  ["M9", 25.000, 281.000],
  ["M9", 20.000, 269.000],
  ["M9", 20.000, 275.000],
  ["M9", 20.000, 281.000],
  ["M9", 80.000, 19.000],
  ["M9", 80.000, 25.000],
  ["M9", 80.000, 31.000],
  ["M9", 75.000, 19.000],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 31.000],
  ["M9", 70.000, 19.000],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 31.000],
  ["M9", 80.000, 69.000],
  ["M9", 80.000, 75.000],
  ["M9", 80.000, 81.000],
  ["M9", 75.000, 69.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 81.000],
  ["M9", 70.000, 69.000],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 81.000],
  ["M9", 80.000, 119.000],
  ["M9", 80.000, 125.000],
  ["M9", 80.000, 131.000],
  ["M9", 75.000, 119.000],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 131.000],
  ["M9", 70.000, 119.000],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 131.000],
  ["M9", 80.000, 169.000],
  ["M9", 80.000, 175.000],
  ["M9", 80.000, 181.000],
  ["M9", 75.000, 169.000],
  ["M9", 75.000, 175.000],
  ["M9", 75.000, 181.000],
  ["M9", 70.000, 169.000],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 181.000],
  ["M9", 80.000, 219.000],
  ["M9", 80.000, 225.000],
  ["M9", 80.000, 231.000],
  ["M9", 75.000, 219.000],
  ["M9", 75.000, 225.000],
  ["M9", 75.000, 231.000],
  ["M9", 70.000, 219.000],
  ["M9", 70.000, 225.000],
  ["M9", 70.000, 231.000],
  ["M9", 80.000, 269.000],
  ["M9", 80.000, 275.000],
  ["M9", 80.000, 281.000],
  ["M9", 75.000, 269.000],
  ["M9", 75.000, 275.000],
  ["M9", 75.000, 281.000],
  ["M9", 70.000, 269.000],
  ["M9", 70.000, 275.000],
  ["M9", 70.000, 281.000],
  ["M9", 130.000, 19.000],
  ["M9", 130.000, 25.000],
  ["M9", 130.000, 31.000],
  ["M9", 125.000, 19.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 31.000],
  ["M9", 120.000, 19.000],
  ["M9", 120.000, 25.000],
  ["M9", 120.000, 31.000],
  ["M9", 130.000, 69.000],
  ["M9", 130.000, 75.000],
  ["M9", 130.000, 81.000],
  ["M9", 125.000, 69.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 81.000],
  ["M9", 120.000, 69.000],
  ["M9", 120.000, 75.000],
  ["M9", 120.000, 81.000],
  ["M9", 130.000, 119.000],
  ["M9", 130.000, 125.000],
  ["M9", 130.000, 131.000],
  ["M9", 125.000, 119.000],
  ["M9", 125.000, 125.000],
  ["M9", 125.000, 131.000],
  ["M9", 120.000, 119.000],
  ["M9", 120.000, 125.000],
  ["M9", 120.000, 131.000],
  ["M9", 130.000, 169.000],
  ["M9", 130.000, 175.000],
  ["M9", 130.000, 181.000],
  ["M9", 125.000, 169.000],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 181.000],
  ["M9", 120.000, 169.000],
  ["M9", 120.000, 175.000],
  ["M9", 120.000, 181.000],
  ["M9", 130.000, 219.000],
  ["M9", 130.000, 225.000],
  ["M9", 130.000, 231.000],
  ["M9", 125.000, 219.000],
  ["M9", 125.000, 225.000],
  ["M9", 125.000, 231.000],
  ["M9", 120.000, 219.000],
  ["M9", 120.000, 225.000],
  ["M9", 120.000, 231.000],
  ["M9", 130.000, 269.000],
  ["M9", 130.000, 275.000],
  ["M9", 130.000, 281.000],
  ["M9", 125.000, 269.000],
  ["M9", 125.000, 275.000],
  ["M9", 125.000, 281.000],
  ["M9", 120.000, 269.000],
  ["M9", 120.000, 275.000],
  ["M9", 120.000, 281.000],
  ["M9", 180.000, 19.000],
  ["M9", 180.000, 25.000],
  ["M9", 180.000, 31.000],
  ["M9", 175.000, 19.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 31.000],
  ["M9", 170.000, 19.000],
  ["M9", 170.000, 25.000],
  ["M9", 170.000, 31.000],
  ["M9", 180.000, 69.000],
  ["M9", 180.000, 75.000],
  ["M9", 180.000, 81.000],
  ["M9", 175.000, 69.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 81.000],
  ["M9", 170.000, 69.000],
  ["M9", 170.000, 75.000],
  ["M9", 170.000, 81.000],
  ["M9", 180.000, 119.000],
  ["M9", 180.000, 125.000],
  ["M9", 180.000, 131.000],
  ["M9", 175.000, 119.000],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 131.000],
  ["M9", 170.000, 119.000],
  ["M9", 170.000, 125.000],
  ["M9", 170.000, 131.000],
  ["M9", 180.000, 169.000],
  ["M9", 180.000, 175.000],
  ["M9", 180.000, 181.000],
  ["M9", 175.000, 169.000],
  ["M9", 175.000, 175.000],
  ["M9", 175.000, 181.000],
  ["M9", 170.000, 169.000],
  ["M9", 170.000, 175.000],
  ["M9", 170.000, 181.000],
  ["M9", 180.000, 219.000],
  ["M9", 180.000, 225.000],
  ["M9", 180.000, 231.000],
  ["M9", 175.000, 219.000],
  ["M9", 175.000, 225.000],
  ["M9", 175.000, 231.000],
  ["M9", 170.000, 219.000],
  ["M9", 170.000, 225.000],
  ["M9", 170.000, 231.000],
  ["M9", 180.000, 269.000],
  ["M9", 180.000, 275.000],
  ["M9", 180.000, 281.000],
  ["M9", 175.000, 269.000],
  ["M9", 175.000, 275.000],
  ["M9", 175.000, 281.000],
  ["M9", 170.000, 269.000],
  ["M9", 170.000, 275.000],
  ["M9", 170.000, 281.000],
  ["M9", 230.000, 19.000],
  ["M9", 230.000, 25.000],
  ["M9", 230.000, 31.000],
  ["M9", 225.000, 19.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 31.000],
  ["M9", 220.000, 19.000],
  ["M9", 220.000, 25.000],
  ["M9", 220.000, 31.000],
  ["M9", 230.000, 69.000],
  ["M9", 230.000, 75.000],
  ["M9", 230.000, 81.000],
  ["M9", 225.000, 69.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 81.000],
  ["M9", 220.000, 69.000],
  ["M9", 220.000, 75.000],
  ["M9", 220.000, 81.000],
  ["M9", 230.000, 119.000],
  ["M9", 230.000, 125.000],
  ["M9", 230.000, 131.000],
  ["M9", 225.000, 119.000],
  ["M9", 225.000, 125.000],
  ["M9", 225.000, 131.000],
  ["M9", 220.000, 119.000],
  ["M9", 220.000, 125.000],
  ["M9", 220.000, 131.000],
  ["M9", 230.000, 169.000],
  ["M9", 230.000, 175.000],
  ["M9", 230.000, 181.000],
  ["M9", 225.000, 169.000],
  ["M9", 225.000, 175.000],
  ["M9", 225.000, 181.000],
  ["M9", 220.000, 169.000],
  ["M9", 220.000, 175.000],
  ["M9", 220.000, 181.000],
  ["M9", 230.000, 219.000],
  ["M9", 230.000, 225.000],
  ["M9", 230.000, 231.000],
  ["M9", 225.000, 219.000],
  ["M9", 225.000, 225.000],
  ["M9", 225.000, 231.000],
  ["M9", 220.000, 219.000],
  ["M9", 220.000, 225.000],
  ["M9", 220.000, 231.000],
  ["M9", 230.000, 269.000],
  ["M9", 230.000, 275.000],
  ["M9", 230.000, 281.000],
  ["M9", 225.000, 269.000],
  ["M9", 225.000, 275.000],
  ["M9", 225.000, 281.000],
  ["M9", 220.000, 269.000],
  ["M9", 220.000, 275.000],
  ["M9", 220.000, 281.000],
  ["M9", 280.000, 19.000],
  ["M9", 280.000, 25.000],
  ["M9", 280.000, 31.000],
  ["M9", 275.000, 19.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 31.000],
  ["M9", 270.000, 19.000],
  ["M9", 270.000, 25.000],
  ["M9", 270.000, 31.000],
  ["M9", 280.000, 69.000],
  ["M9", 280.000, 75.000],
  ["M9", 280.000, 81.000],
  ["M9", 275.000, 69.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 81.000],
  ["M9", 270.000, 69.000],
  ["M9", 270.000, 75.000],
  ["M9", 270.000, 81.000],
  ["M9", 280.000, 119.000],
  ["M9", 280.000, 125.000],
  ["M9", 280.000, 131.000],
  ["M9", 275.000, 119.000],
  ["M9", 275.000, 125.000],
  ["M9", 275.000, 131.000],
  ["M9", 270.000, 119.000],
  ["M9", 270.000, 125.000],
  ["M9", 270.000, 131.000],
  ["M9", 280.000, 169.000],
  ["M9", 280.000, 175.000],
  ["M9", 280.000, 181.000],
  ["M9", 275.000, 169.000],
  ["M9", 275.000, 175.000],
  ["M9", 275.000, 181.000],
  ["M9", 270.000, 169.000],
  ["M9", 270.000, 175.000],
  ["M9", 270.000, 181.000],
  ["M9", 280.000, 219.000],
  ["M9", 280.000, 225.000],
  ["M9", 280.000, 231.000],
  ["M9", 275.000, 219.000],
  ["M9", 275.000, 225.000],
  ["M9", 275.000, 231.000],
  ["M9", 270.000, 219.000],
  ["M9", 270.000, 225.000],
  ["M9", 270.000, 231.000],
  ["M9", 280.000, 269.000],
  ["M9", 280.000, 275.000],
  ["M9", 280.000, 281.000],
  ["M9", 275.000, 269.000],
  ["M9", 275.000, 275.000],
  ["M9", 275.000, 281.000],
  ["M9", 270.000, 269.000],
  ["M9", 270.000, 275.000],
  ["M9", 270.000, 281.000],
  ["M9", 330.000, 19.000],
  ["M9", 330.000, 25.000],
  ["M9", 330.000, 31.000],
  ["M9", 325.000, 19.000],
  ["M9", 325.000, 25.000],
  ["M9", 325.000, 31.000],
  ["M9", 320.000, 19.000],
  ["M9", 320.000, 25.000],
  ["M9", 320.000, 31.000],
  ["M9", 330.000, 69.000],
  ["M9", 330.000, 75.000],
  ["M9", 330.000, 81.000],
  ["M9", 325.000, 69.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 81.000],
  ["M9", 320.000, 69.000],
  ["M9", 320.000, 75.000],
  ["M9", 320.000, 81.000],
  ["M9", 330.000, 119.000],
  ["M9", 330.000, 125.000],
  ["M9", 330.000, 131.000],
  ["M9", 325.000, 119.000],
  ["M9", 325.000, 125.000],
  ["M9", 325.000, 131.000],
  ["M9", 320.000, 119.000],
  ["M9", 320.000, 125.000],
  ["M9", 320.000, 131.000],
  ["M9", 330.000, 169.000],
  ["M9", 330.000, 175.000],
  ["M9", 330.000, 181.000],
  ["M9", 325.000, 169.000],
  ["M9", 325.000, 175.000],
  ["M9", 325.000, 181.000],
  ["M9", 320.000, 169.000],
  ["M9", 320.000, 175.000],
  ["M9", 320.000, 181.000],
  ["M9", 330.000, 219.000],
  ["M9", 330.000, 225.000],
  ["M9", 330.000, 231.000],
  ["M9", 325.000, 219.000],
  ["M9", 325.000, 225.000],
  ["M9", 325.000, 231.000],
  ["M9", 320.000, 219.000],
  ["M9", 320.000, 225.000],
  ["M9", 320.000, 231.000],
  ["M9", 330.000, 269.000],
  ["M9", 330.000, 275.000],
  ["M9", 330.000, 281.000],
  ["M9", 325.000, 269.000],
  ["M9", 325.000, 275.000],
  ["M9", 325.000, 281.000],
  ["M9", 320.000, 269.000],
  ["M9", 320.000, 275.000],
  ["M9", 320.000, 281.000],
  ["M9", 380.000, 19.000],
  ["M9", 380.000, 25.000],
  ["M9", 380.000, 31.000],
  ["M9", 375.000, 19.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 31.000],
  ["M9", 370.000, 19.000],
  ["M9", 370.000, 25.000],
  ["M9", 370.000, 31.000],
  ["M9", 380.000, 69.000],
  ["M9", 380.000, 75.000],
  ["M9", 380.000, 81.000],
  ["M9", 375.000, 69.000],
  ["M9", 375.000, 75.000],
  ["M9", 375.000, 81.000],
  ["M9", 370.000, 69.000],
  ["M9", 370.000, 75.000],
  ["M9", 370.000, 81.000],
  ["M9", 380.000, 119.000],
  ["M9", 380.000, 125.000],
  ["M9", 380.000, 131.000],
  ["M9", 375.000, 119.000],
  ["M9", 375.000, 125.000],
  ["M9", 375.000, 131.000],
  ["M9", 370.000, 119.000],
  ["M9", 370.000, 125.000],
  ["M9", 370.000, 131.000],
  ["M9", 380.000, 169.000],
  ["M9", 380.000, 175.000],
  ["M9", 380.000, 181.000],
  ["M9", 375.000, 169.000],
  ["M9", 375.000, 175.000],
  ["M9", 375.000, 181.000],
  ["M9", 370.000, 169.000],
  ["M9", 370.000, 175.000],
  ["M9", 370.000, 181.000],
  ["M9", 380.000, 219.000],
  ["M9", 380.000, 225.000],
  ["M9", 380.000, 231.000],
  ["M9", 375.000, 219.000],
  ["M9", 375.000, 225.000],
  ["M9", 375.000, 231.000],
  ["M9", 370.000, 219.000],
  ["M9", 370.000, 225.000],
  ["M9", 370.000, 231.000],
  ["M9", 380.000, 269.000],
  ["M9", 380.000, 275.000],
  ["M9", 380.000, 281.000],
  ["M9", 375.000, 269.000],
  ["M9", 375.000, 275.000],
  ["M9", 375.000, 281.000],
  ["M9", 370.000, 269.000],
  ["M9", 370.000, 275.000],
  ["M9", 370.000, 281.000],
  ["M9", 430.000, 19.000],
  ["M9", 430.000, 25.000],
  ["M9", 430.000, 31.000],
  ["M9", 425.000, 19.000],
  ["M9", 425.000, 25.000],
  ["M9", 425.000, 31.000],
  ["M9", 420.000, 19.000],
  ["M9", 420.000, 25.000],
  ["M9", 420.000, 31.000],
  ["M9", 430.000, 69.000],
  ["M9", 430.000, 75.000],
  ["M9", 430.000, 81.000],
  ["M9", 425.000, 69.000],
  ["M9", 425.000, 75.000],
  ["M9", 425.000, 81.000],
  ["M9", 420.000, 69.000],
  ["M9", 420.000, 75.000],
  ["M9", 420.000, 81.000],
  ["M9", 430.000, 119.000],
  ["M9", 430.000, 125.000],
  ["M9", 430.000, 131.000],
  ["M9", 425.000, 119.000],
  ["M9", 425.000, 125.000],
  ["M9", 425.000, 131.000],
  ["M9", 420.000, 119.000],
  ["M9", 420.000, 125.000],
  ["M9", 420.000, 131.000],
  ["M9", 430.000, 169.000],
  ["M9", 430.000, 175.000],
  ["M9", 430.000, 181.000],
  ["M9", 425.000, 169.000],
  ["M9", 425.000, 175.000],
  ["M9", 425.000, 181.000],
  ["M9", 420.000, 169.000],
  ["M9", 420.000, 175.000],
  ["M9", 420.000, 181.000],
  ["M9", 430.000, 219.000],
  ["M9", 430.000, 225.000],
  ["M9", 430.000, 231.000],
  ["M9", 425.000, 219.000],
  ["M9", 425.000, 225.000],
  ["M9", 425.000, 231.000],
  ["M9", 420.000, 219.000],
  ["M9", 420.000, 225.000],
  ["M9", 420.000, 231.000],
  ["M9", 430.000, 269.000],
  ["M9", 430.000, 275.000],
  ["M9", 430.000, 281.000],
  ["M9", 425.000, 269.000],
  ["M9", 425.000, 275.000],
  ["M9", 425.000, 281.000],
  ["M9", 420.000, 269.000],
  ["M9", 420.000, 275.000],
  ["M9", 420.000, 281.000],
  ["M9", 480.000, 19.000],
  ["M9", 480.000, 25.000],
  ["M9", 480.000, 31.000],
  ["M9", 475.000, 19.000],
  ["M9", 475.000, 25.000],
  ["M9", 475.000, 31.000],
  ["M9", 470.000, 19.000],
  ["M9", 470.000, 25.000],
  ["M9", 470.000, 31.000],
  ["M9", 480.000, 69.000],
  ["M9", 480.000, 75.000],
  ["M9", 480.000, 81.000],
  ["M9", 475.000, 69.000],
  ["M9", 475.000, 75.000],
  ["M9", 475.000, 81.000],
  ["M9", 470.000, 69.000],
  ["M9", 470.000, 75.000],
  ["M9", 470.000, 81.000],
  ["M9", 480.000, 119.000],
  ["M9", 480.000, 125.000],
  ["M9", 480.000, 131.000],
  ["M9", 475.000, 119.000],
  ["M9", 475.000, 125.000],
  ["M9", 475.000, 131.000],
  ["M9", 470.000, 119.000],
  ["M9", 470.000, 125.000],
  ["M9", 470.000, 131.000],
  ["M9", 480.000, 169.000],
  ["M9", 480.000, 175.000],
  ["M9", 480.000, 181.000],
  ["M9", 475.000, 169.000],
  ["M9", 475.000, 175.000],
  ["M9", 475.000, 181.000],
  ["M9", 470.000, 169.000],
  ["M9", 470.000, 175.000],
  ["M9", 470.000, 181.000],
  ["M9", 480.000, 219.000],
  ["M9", 480.000, 225.000],
  ["M9", 480.000, 231.000],
  ["M9", 475.000, 219.000],
  ["M9", 475.000, 225.000],
  ["M9", 475.000, 231.000],
  ["M9", 470.000, 219.000],
  ["M9", 470.000, 225.000],
  ["M9", 470.000, 231.000],
  ["M9", 480.000, 269.000],
  ["M9", 480.000, 275.000],
  ["M9", 480.000, 281.000],
  ["M9", 475.000, 269.000],
  ["M9", 475.000, 275.000],
  ["M9", 475.000, 281.000],
  ["M9", 470.000, 269.000],
  ["M9", 470.000, 275.000],
  ["M9", 470.000, 281.000],
]
sources.VSS = [
  ["M9", 55.000, 44.000],
  ["M9", 55.000, 50.000],
  ["M9", 55.000, 56.000],
  ["M9", 50.000, 44.000],
  ["M9", 50.000, 50.000],
  ["M9", 50.000, 56.000],
  ["M9", 45.000, 44.000],
  ["M9", 45.000, 50.000],
  ["M9", 45.000, 56.000],
  ["M9", 55.000, 94.000],
  ["M9", 55.000, 100.000],
  ["M9", 55.000, 106.000],
  ["M9", 50.000, 94.000],
  ["M9", 50.000, 100.000],
  ["M9", 50.000, 106.000],
  ["M9", 45.000, 94.000],
  ["M9", 45.000, 100.000],
  ["M9", 45.000, 106.000],
  ["M9", 55.000, 144.000],
  ["M9", 55.000, 150.000],
  ["M9", 55.000, 156.000],
  ["M9", 50.000, 144.000],
  ["M9", 50.000, 150.000],
  ["M9", 50.000, 156.000],
  ["M9", 45.000, 144.000],
  ["M9", 45.000, 150.000],
  ["M9", 45.000, 156.000],
  ["M9", 55.000, 194.000],
  ["M9", 55.000, 200.000],
  ["M9", 55.000, 206.000],
  ["M9", 50.000, 194.000],
  ["M9", 50.000, 200.000],
  ["M9", 50.000, 206.000],
  ["M9", 45.000, 194.000],
  ["M9", 45.000, 200.000],
  ["M9", 45.000, 206.000],
  ["M9", 55.000, 244.000],
  ["M9", 55.000, 250.000],
  ["M9", 55.000, 256.000],
  ["M9", 50.000, 244.000],
  ["M9", 50.000, 250.000],
  ["M9", 50.000, 256.000],
  ["M9", 45.000, 244.000],
  ["M9", 45.000, 250.000],
  ["M9", 45.000, 256.000],
  ["M9", 55.000, 294.000],
  ["M9", 55.000, 300.000],
  ["M9", 55.000, 306.000],
  ["M9", 50.000, 294.000],
  ["M9", 50.000, 300.000],
  ["M9", 50.000, 306.000],
  ["M9", 45.000, 294.000],
  ["M9", 45.000, 300.000],
  ["M9", 45.000, 306.000],
  ["M9", 105.000, 44.000],
  ["M9", 105.000, 50.000],
  ["M9", 105.000, 56.000],
  ["M9", 100.000, 44.000],
  ["M9", 100.000, 50.000],
  ["M9", 100.000, 56.000],
  ["M9", 95.000, 44.000],
  ["M9", 95.000, 50.000],
  ["M9", 95.000, 56.000],
  ["M9", 105.000, 94.000],
  ["M9", 105.000, 100.000],
  ["M9", 105.000, 106.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 100.000],
  ["M9", 100.000, 106.000],
  ["M9", 95.000, 94.000],
  ["M9", 95.000, 100.000],
  ["M9", 95.000, 106.000],
  ["M9", 105.000, 144.000],
  ["M9", 105.000, 150.000],
  ["M9", 105.000, 156.000],
  ["M9", 100.000, 144.000],
  ["M9", 100.000, 150.000],
  ["M9", 100.000, 156.000],
  ["M9", 95.000, 144.000],
  ["M9", 95.000, 150.000],
  ["M9", 95.000, 156.000],
  ["M9", 105.000, 194.000],
  ["M9", 105.000, 200.000],
  ["M9", 105.000, 206.000],
  ["M9", 100.000, 194.000],
  ["M9", 100.000, 200.000],
  ["M9", 100.000, 206.000],
  ["M9", 95.000, 194.000],
  ["M9", 95.000, 200.000],
  ["M9", 95.000, 206.000],
  ["M9", 105.000, 244.000],
  ["M9", 105.000, 250.000],
  ["M9", 105.000, 256.000],
  ["M9", 100.000, 244.000],
  ["M9", 100.000, 250.000],
  ["M9", 100.000, 256.000],
  ["M9", 95.000, 244.000],
  ["M9", 95.000, 250.000],
  ["M9", 95.000, 256.000],
  ["M9", 105.000, 294.000],
  ["M9", 105.000, 300.000],
  ["M9", 105.000, 306.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 300.000],
  ["M9", 100.000, 306.000],
  ["M9", 95.000, 294.000],
  ["M9", 95.000, 300.000],
  ["M9", 95.000, 306.000],
  ["M9", 155.000, 44.000],
  ["M9", 155.000, 50.000],
  ["M9", 155.000, 56.000],
  ["M9", 150.000, 44.000],
  ["M9", 150.000, 50.000],
  ["M9", 150.000, 56.000],
  ["M9", 145.000, 44.000],
  ["M9", 145.000, 50.000],
  ["M9", 145.000, 56.000],
  ["M9", 155.000, 94.000],
  ["M9", 155.000, 100.000],
  ["M9", 155.000, 106.000],
  ["M9", 150.000, 94.000],
  ["M9", 150.000, 100.000],
  ["M9", 150.000, 106.000],
  ["M9", 145.000, 94.000],
  ["M9", 145.000, 100.000],
  ["M9", 145.000, 106.000],
  ["M9", 155.000, 144.000],
  ["M9", 155.000, 150.000],
  ["M9", 155.000, 156.000],
  ["M9", 150.000, 144.000],
  ["M9", 150.000, 150.000],
  ["M9", 150.000, 156.000],
  ["M9", 145.000, 144.000],
  ["M9", 145.000, 150.000],
  ["M9", 145.000, 156.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 200.000],
  ["M9", 155.000, 206.000],
  ["M9", 150.000, 194.000],
  ["M9", 150.000, 200.000],
  ["M9", 150.000, 206.000],
  ["M9", 145.000, 194.000],
  ["M9", 145.000, 200.000],
  ["M9", 145.000, 206.000],
  ["M9", 155.000, 244.000],
  ["M9", 155.000, 250.000],
  ["M9", 155.000, 256.000],
  ["M9", 150.000, 244.000],
  ["M9", 150.000, 250.000],
  ["M9", 150.000, 256.000],
  ["M9", 145.000, 244.000],
  ["M9", 145.000, 250.000],
  ["M9", 145.000, 256.000],
  ["M9", 155.000, 294.000],
  ["M9", 155.000, 300.000],
  ["M9", 155.000, 306.000],
  ["M9", 150.000, 294.000],
  ["M9", 150.000, 300.000],
  ["M9", 150.000, 306.000],
  ["M9", 145.000, 294.000],
  ["M9", 145.000, 300.000],
  ["M9", 145.000, 306.000],
  ["M9", 205.000, 44.000],
  ["M9", 205.000, 50.000],
  ["M9", 205.000, 56.000],
  ["M9", 200.000, 44.000],
  ["M9", 200.000, 50.000],
  ["M9", 200.000, 56.000],
  ["M9", 195.000, 44.000],
  ["M9", 195.000, 50.000],
  ["M9", 195.000, 56.000],
  ["M9", 205.000, 94.000],
  ["M9", 205.000, 100.000],
  ["M9", 205.000, 106.000],
  ["M9", 200.000, 94.000],
  ["M9", 200.000, 100.000],
  ["M9", 200.000, 106.000],
  ["M9", 195.000, 94.000],
  ["M9", 195.000, 100.000],
  ["M9", 195.000, 106.000],
  ["M9", 205.000, 144.000],
  ["M9", 205.000, 150.000],
  ["M9", 205.000, 156.000],
  ["M9", 200.000, 144.000],
  ["M9", 200.000, 150.000],
  ["M9", 200.000, 156.000],
  ["M9", 195.000, 144.000],
  ["M9", 195.000, 150.000],
  ["M9", 195.000, 156.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 200.000],
  ["M9", 205.000, 206.000],
  ["M9", 200.000, 194.000],
  ["M9", 200.000, 200.000],
  ["M9", 200.000, 206.000],
  ["M9", 195.000, 194.000],
  ["M9", 195.000, 200.000],
  ["M9", 195.000, 206.000],
  ["M9", 205.000, 244.000],
  ["M9", 205.000, 250.000],
  ["M9", 205.000, 256.000],
  ["M9", 200.000, 244.000],
  ["M9", 200.000, 250.000],
  ["M9", 200.000, 256.000],
  ["M9", 195.000, 244.000],
  ["M9", 195.000, 250.000],
  ["M9", 195.000, 256.000],
  ["M9", 205.000, 294.000],
  ["M9", 205.000, 300.000],
  ["M9", 205.000, 306.000],
  ["M9", 200.000, 294.000],
  ["M9", 200.000, 300.000],
  ["M9", 200.000, 306.000],
  ["M9", 195.000, 294.000],
  ["M9", 195.000, 300.000],
  ["M9", 195.000, 306.000],
  ["M9", 255.000, 44.000],
  ["M9", 255.000, 50.000],
  ["M9", 255.000, 56.000],
  ["M9", 250.000, 44.000],
  ["M9", 250.000, 50.000],
  ["M9", 250.000, 56.000],
  ["M9", 245.000, 44.000],
  ["M9", 245.000, 50.000],
  ["M9", 245.000, 56.000],
  ["M9", 255.000, 94.000],
  ["M9", 255.000, 100.000],
  ["M9", 255.000, 106.000],
  ["M9", 250.000, 94.000],
  ["M9", 250.000, 100.000],
  ["M9", 250.000, 106.000],
  ["M9", 245.000, 94.000],
  ["M9", 245.000, 100.000],
  ["M9", 245.000, 106.000],
  ["M9", 255.000, 144.000],
  ["M9", 255.000, 150.000],
  ["M9", 255.000, 156.000],
  ["M9", 250.000, 144.000],
  ["M9", 250.000, 150.000],
  ["M9", 250.000, 156.000],
  ["M9", 245.000, 144.000],
  ["M9", 245.000, 150.000],
  ["M9", 245.000, 156.000],
  ["M9", 255.000, 194.000],
  ["M9", 255.000, 200.000],
  ["M9", 255.000, 206.000],
  ["M9", 250.000, 194.000],
  ["M9", 250.000, 200.000],
  ["M9", 250.000, 206.000],
  ["M9", 245.000, 194.000],
  ["M9", 245.000, 200.000],
  ["M9", 245.000, 206.000],
  ["M9", 255.000, 244.000],
  ["M9", 255.000, 250.000],
  ["M9", 255.000, 256.000],
  ["M9", 250.000, 244.000],
  ["M9", 250.000, 250.000],
  ["M9", 250.000, 256.000],
  ["M9", 245.000, 244.000],
  ["M9", 245.000, 250.000],
  ["M9", 245.000, 256.000],
  ["M9", 255.000, 294.000],
  ["M9", 255.000, 300.000],
  ["M9", 255.000, 306.000],
  ["M9", 250.000, 294.000],
  ["M9", 250.000, 300.000],
  ["M9", 250.000, 306.000],
  ["M9", 245.000, 294.000],
  ["M9", 245.000, 300.000],
  ["M9", 245.000, 306.000],
  ["M9", 305.000, 44.000],
  ["M9", 305.000, 50.000],
  ["M9", 305.000, 56.000],
  ["M9", 300.000, 44.000],
  ["M9", 300.000, 50.000],
  ["M9", 300.000, 56.000],
  ["M9", 295.000, 44.000],
  ["M9", 295.000, 50.000],
  ["M9", 295.000, 56.000],
  ["M9", 305.000, 94.000],
  ["M9", 305.000, 100.000],
  ["M9", 305.000, 106.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 100.000],
  ["M9", 300.000, 106.000],
  ["M9", 295.000, 94.000],
  ["M9", 295.000, 100.000],
  ["M9", 295.000, 106.000],
  ["M9", 305.000, 144.000],
  ["M9", 305.000, 150.000],
  ["M9", 305.000, 156.000],
  ["M9", 300.000, 144.000],
  ["M9", 300.000, 150.000],
  ["M9", 300.000, 156.000],
  ["M9", 295.000, 144.000],
  ["M9", 295.000, 150.000],
  ["M9", 295.000, 156.000],
  ["M9", 305.000, 194.000],
  ["M9", 305.000, 200.000],
  ["M9", 305.000, 206.000],
  ["M9", 300.000, 194.000],
  ["M9", 300.000, 200.000],
  ["M9", 300.000, 206.000],
  ["M9", 295.000, 194.000],
  ["M9", 295.000, 200.000],
  ["M9", 295.000, 206.000],
  ["M9", 305.000, 244.000],
  ["M9", 305.000, 250.000],
  ["M9", 305.000, 256.000],
  ["M9", 300.000, 244.000],
  ["M9", 300.000, 250.000],
  ["M9", 300.000, 256.000],
  ["M9", 295.000, 244.000],
  ["M9", 295.000, 250.000],
  ["M9", 295.000, 256.000],
  ["M9", 305.000, 294.000],
  ["M9", 305.000, 300.000],
  ["M9", 305.000, 306.000],
  ["M9", 300.000, 294.000],
  ["M9", 300.000, 300.000],
  ["M9", 300.000, 306.000],
  ["M9", 295.000, 294.000],
  ["M9", 295.000, 300.000],
  ["M9", 295.000, 306.000],
  ["M9", 355.000, 44.000],
  ["M9", 355.000, 50.000],
  ["M9", 355.000, 56.000],
  ["M9", 350.000, 44.000],
  ["M9", 350.000, 50.000],
  ["M9", 350.000, 56.000],
  ["M9", 345.000, 44.000],
  ["M9", 345.000, 50.000],
  ["M9", 345.000, 56.000],
  ["M9", 355.000, 94.000],
  ["M9", 355.000, 100.000],
  ["M9", 355.000, 106.000],
  ["M9", 350.000, 94.000],
  ["M9", 350.000, 100.000],
  ["M9", 350.000, 106.000],
  ["M9", 345.000, 94.000],
  ["M9", 345.000, 100.000],
  ["M9", 345.000, 106.000],
  ["M9", 355.000, 144.000],
  ["M9", 355.000, 150.000],
  ["M9", 355.000, 156.000],
  ["M9", 350.000, 144.000],
  ["M9", 350.000, 150.000],
  ["M9", 350.000, 156.000],
  ["M9", 345.000, 144.000],
  ["M9", 345.000, 150.000],
  ["M9", 345.000, 156.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 200.000],
  ["M9", 355.000, 206.000],
  ["M9", 350.000, 194.000],
  ["M9", 350.000, 200.000],
  ["M9", 350.000, 206.000],
  ["M9", 345.000, 194.000],
  ["M9", 345.000, 200.000],
  ["M9", 345.000, 206.000],
  ["M9", 355.000, 244.000],
  ["M9", 355.000, 250.000],
  ["M9", 355.000, 256.000],
  ["M9", 350.000, 244.000],
  ["M9", 350.000, 250.000],
  ["M9", 350.000, 256.000],
  ["M9", 345.000, 244.000],
  ["M9", 345.000, 250.000],
  ["M9", 345.000, 256.000],
  ["M9", 355.000, 294.000],
  ["M9", 355.000, 300.000],
  ["M9", 355.000, 306.000],
  ["M9", 350.000, 294.000],
  ["M9", 350.000, 300.000],
  ["M9", 350.000, 306.000],
  ["M9", 345.000, 294.000],
  ["M9", 345.000, 300.000],
  ["M9", 345.000, 306.000],
  ["M9", 405.000, 44.000],
  ["M9", 405.000, 50.000],
  ["M9", 405.000, 56.000],
  ["M9", 400.000, 44.000],
  ["M9", 400.000, 50.000],
  ["M9", 400.000, 56.000],
  ["M9", 395.000, 44.000],
  ["M9", 395.000, 50.000],
  ["M9", 395.000, 56.000],
  ["M9", 405.000, 94.000],
  ["M9", 405.000, 100.000],
  ["M9", 405.000, 106.000],
  ["M9", 400.000, 94.000],
  ["M9", 400.000, 100.000],
  ["M9", 400.000, 106.000],
  ["M9", 395.000, 94.000],
  ["M9", 395.000, 100.000],
  ["M9", 395.000, 106.000],
  ["M9", 405.000, 144.000],
  ["M9", 405.000, 150.000],
  ["M9", 405.000, 156.000],
  ["M9", 400.000, 144.000],
  ["M9", 400.000, 150.000],
  ["M9", 400.000, 156.000],
  ["M9", 395.000, 144.000],
  ["M9", 395.000, 150.000],
  ["M9", 395.000, 156.000],
  ["M9", 405.000, 194.000],
  ["M9", 405.000, 200.000],
  ["M9", 405.000, 206.000],
  ["M9", 400.000, 194.000],
  ["M9", 400.000, 200.000],
  ["M9", 400.000, 206.000],
  ["M9", 395.000, 194.000],
  ["M9", 395.000, 200.000],
  ["M9", 395.000, 206.000],
  ["M9", 405.000, 244.000],
  ["M9", 405.000, 250.000],
  ["M9", 405.000, 256.000],
  ["M9", 400.000, 244.000],
  ["M9", 400.000, 250.000],
  ["M9", 400.000, 256.000],
  ["M9", 395.000, 244.000],
  ["M9", 395.000, 250.000],
  ["M9", 395.000, 256.000],
  ["M9", 405.000, 294.000],
  ["M9", 405.000, 300.000],
  ["M9", 405.000, 306.000],
  ["M9", 400.000, 294.000],
  ["M9", 400.000, 300.000],
  ["M9", 400.000, 306.000],
  ["M9", 395.000, 294.000],
  ["M9", 395.000, 300.000],
  ["M9", 395.000, 306.000],
  ["M9", 455.000, 44.000],
  ["M9", 455.000, 50.000],
  ["M9", 455.000, 56.000],
  ["M9", 450.000, 44.000],
  ["M9", 450.000, 50.000],
  ["M9", 450.000, 56.000],
  ["M9", 445.000, 44.000],
  ["M9", 445.000, 50.000],
  ["M9", 445.000, 56.000],
  ["M9", 455.000, 94.000],
  ["M9", 455.000, 100.000],
  ["M9", 455.000, 106.000],
  ["M9", 450.000, 94.000],
  ["M9", 450.000, 100.000],
  ["M9", 450.000, 106.000],
  ["M9", 445.000, 94.000],
  ["M9", 445.000, 100.000],
  ["M9", 445.000, 106.000],
  ["M9", 455.000, 144.000],
  ["M9", 455.000, 150.000],
  ["M9", 455.000, 156.000],
  ["M9", 450.000, 144.000],
  ["M9", 450.000, 150.000],
  ["M9", 450.000, 156.000],
  ["M9", 445.000, 144.000],
  ["M9", 445.000, 150.000],
  ["M9", 445.000, 156.000],
  ["M9", 455.000, 194.000],
  ["M9", 455.000, 200.000],
  ["M9", 455.000, 206.000],
  ["M9", 450.000, 194.000],
  ["M9", 450.000, 200.000],
  ["M9", 450.000, 206.000],
  ["M9", 445.000, 194.000],
  ["M9", 445.000, 200.000],
  ["M9", 445.000, 206.000],
  ["M9", 455.000, 244.000],
  ["M9", 455.000, 250.000],
  ["M9", 455.000, 256.000],
  ["M9", 450.000, 244.000],
  ["M9", 450.000, 250.000],
  ["M9", 450.000, 256.000],
  ["M9", 445.000, 244.000],
  ["M9", 445.000, 250.000],
  ["M9", 445.000, 256.000],
  ["M9", 455.000, 294.000],
  ["M9", 455.000, 300.000],
  ["M9", 455.000, 306.000],
  ["M9", 450.000, 294.000],
  ["M9", 450.000, 300.000],
  ["M9", 450.000, 306.000],
  ["M9", 445.000, 294.000],
  ["M9", 445.000, 300.000],
  ["M9", 445.000, 306.000],
  ["M9", 505.000, 44.000],
  ["M9", 505.000, 50.000],
  ["M9", 505.000, 56.000],
  ["M9", 500.000, 44.000],
  ["M9", 500.000, 50.000],
  ["M9", 500.000, 56.000],
  ["M9", 495.000, 44.000],
  ["M9", 495.000, 50.000],
  ["M9", 495.000, 56.000],
  ["M9", 505.000, 94.000],
  ["M9", 505.000, 100.000],
  ["M9", 505.000, 106.000],
  ["M9", 500.000, 94.000],
  ["M9", 500.000, 100.000],
  ["M9", 500.000, 106.000],
  ["M9", 495.000, 94.000],
  ["M9", 495.000, 100.000],
  ["M9", 495.000, 106.000],
  ["M9", 505.000, 144.000],
  ["M9", 505.000, 150.000],
  ["M9", 505.000, 156.000],
  ["M9", 500.000, 144.000],
  ["M9", 500.000, 150.000],
  ["M9", 500.000, 156.000],
  ["M9", 495.000, 144.000],
  ["M9", 495.000, 150.000],
  ["M9", 495.000, 156.000],
  ["M9", 505.000, 194.000],
  ["M9", 505.000, 200.000],
  ["M9", 505.000, 206.000],
  ["M9", 500.000, 194.000],
  ["M9", 500.000, 200.000],
  ["M9", 500.000, 206.000],
  ["M9", 495.000, 194.000],
  ["M9", 495.000, 200.000],
  ["M9", 495.000, 206.000],
  ["M9", 505.000, 244.000],
  ["M9", 505.000, 250.000],
  ["M9", 505.000, 256.000],
  ["M9", 500.000, 244.000],
  ["M9", 500.000, 250.000],
  ["M9", 500.000, 256.000],
  ["M9", 495.000, 244.000],
  ["M9", 495.000, 250.000],
  ["M9", 495.000, 256.000],
  ["M9", 505.000, 294.000],
  ["M9", 505.000, 300.000],
  ["M9", 505.000, 306.000],
  ["M9", 500.000, 294.000],
  ["M9", 500.000, 300.000],
  ["M9", 500.000, 306.000],
  ["M9", 495.000, 294.000],
  ["M9", 495.000, 300.000],
  ["M9", 495.000, 306.000],
]

# Each slice draws what its own sign-off measured on the workload (51.0 mW,
# 44.1 of them in its memories), since its timing views carry no power.
[power.macro_mw]
sge_slice = 51.0
