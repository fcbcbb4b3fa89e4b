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
# and four M9 straps run under each pad. Each point is on a strap under a
# pad. The lines below are written by flow/sge_top/power_sources.tcl from the
# routed DEF (make build/topflow/power_sources.toml), and make
# power-sources-check holds them to the layout.
[power]
sources.VDD = [
  ["M9", 31.300, 19.000],
  ["M9", 31.300, 25.000],
  ["M9", 31.300, 31.000],
  ["M9", 27.100, 19.000],
  ["M9", 27.100, 25.000],
  ["M9", 27.100, 31.000],
  ["M9", 22.900, 19.000],
  ["M9", 22.900, 25.000],
  ["M9", 22.900, 31.000],
  ["M9", 18.700, 19.000],
  ["M9", 18.700, 25.000],
  ["M9", 18.700, 31.000],
  ["M9", 31.300, 69.000],
  ["M9", 31.300, 75.000],
  ["M9", 31.300, 81.000],
  ["M9", 27.100, 69.000],
  ["M9", 27.100, 75.000],
  ["M9", 27.100, 81.000],
  ["M9", 22.900, 69.000],
  ["M9", 22.900, 75.000],
  ["M9", 22.900, 81.000],
  ["M9", 18.700, 69.000],
  ["M9", 18.700, 75.000],
  ["M9", 18.700, 81.000],
  ["M9", 31.300, 119.000],
  ["M9", 31.300, 125.000],
  ["M9", 31.300, 131.000],
  ["M9", 27.100, 119.000],
  ["M9", 27.100, 125.000],
  ["M9", 27.100, 131.000],
  ["M9", 22.900, 119.000],
  ["M9", 22.900, 125.000],
  ["M9", 22.900, 131.000],
  ["M9", 18.700, 119.000],
  ["M9", 18.700, 125.000],
  ["M9", 18.700, 131.000],
  ["M9", 31.300, 169.000],
  ["M9", 31.300, 175.000],
  ["M9", 31.300, 181.000],
  ["M9", 27.100, 169.000],
  ["M9", 27.100, 175.000],
  ["M9", 27.100, 181.000],
  ["M9", 22.900, 169.000],
  ["M9", 22.900, 175.000],
  ["M9", 22.900, 181.000],
  ["M9", 18.700, 169.000],
  ["M9", 18.700, 175.000],
  ["M9", 18.700, 181.000],
  ["M9", 31.300, 219.000],
  ["M9", 31.300, 225.000],
  ["M9", 31.300, 231.000],
  ["M9", 27.100, 219.000],
  ["M9", 27.100, 225.000],
  ["M9", 27.100, 231.000],
  ["M9", 22.900, 219.000],
  ["M9", 22.900, 225.000],
  ["M9", 22.900, 231.000],
  ["M9", 18.700, 219.000],
  ["M9", 18.700, 225.000],
  ["M9", 18.700, 231.000],
  ["M9", 31.300, 269.000],
  ["M9", 31.300, 275.000],
  ["M9", 31.300, 281.000],
  ["M9", 27.100, 269.000],
  ["M9", 27.100, 275.000],
  ["M9", 27.100, 281.000],
  ["M9", 22.900, 269.000],
  ["M9", 22.900, 275.000],
  ["M9", 22.900, 281.000],
  ["M9", 18.700, 269.000],
  ["M9", 18.700, 275.000],
  ["M9", 18.700, 281.000],
  ["M9", 81.300, 19.000],
  ["M9", 81.300, 25.000],
  ["M9", 81.300, 31.000],
  ["M9", 77.100, 19.000],
  ["M9", 77.100, 25.000],
  ["M9", 77.100, 31.000],
  ["M9", 72.900, 19.000],
  ["M9", 72.900, 25.000],
  ["M9", 72.900, 31.000],
  ["M9", 68.700, 19.000],
  ["M9", 68.700, 25.000],
  ["M9", 68.700, 31.000],
  ["M9", 81.300, 69.000],
  ["M9", 81.300, 75.000],
  ["M9", 81.300, 81.000],
  ["M9", 77.100, 69.000],
  ["M9", 77.100, 75.000],
  ["M9", 77.100, 81.000],
  ["M9", 72.900, 69.000],
  ["M9", 72.900, 75.000],
  ["M9", 72.900, 81.000],
  ["M9", 68.700, 69.000],
  ["M9", 68.700, 75.000],
  ["M9", 68.700, 81.000],
  ["M9", 81.300, 119.000],
  ["M9", 81.300, 125.000],
  ["M9", 81.300, 131.000],
  ["M9", 77.100, 119.000],
  ["M9", 77.100, 125.000],
  ["M9", 77.100, 131.000],
  ["M9", 72.900, 119.000],
  ["M9", 72.900, 125.000],
  ["M9", 72.900, 131.000],
  ["M9", 68.700, 119.000],
  ["M9", 68.700, 125.000],
  ["M9", 68.700, 131.000],
  ["M9", 81.300, 169.000],
  ["M9", 81.300, 175.000],
  ["M9", 81.300, 181.000],
  ["M9", 77.100, 169.000],
  ["M9", 77.100, 175.000],
  ["M9", 77.100, 181.000],
  ["M9", 72.900, 169.000],
  ["M9", 72.900, 175.000],
  ["M9", 72.900, 181.000],
  ["M9", 68.700, 169.000],
  ["M9", 68.700, 175.000],
  ["M9", 68.700, 181.000],
  ["M9", 81.300, 219.000],
  ["M9", 81.300, 225.000],
  ["M9", 81.300, 231.000],
  ["M9", 77.100, 219.000],
  ["M9", 77.100, 225.000],
  ["M9", 77.100, 231.000],
  ["M9", 72.900, 219.000],
  ["M9", 72.900, 225.000],
  ["M9", 72.900, 231.000],
  ["M9", 68.700, 219.000],
  ["M9", 68.700, 225.000],
  ["M9", 68.700, 231.000],
  ["M9", 81.300, 269.000],
  ["M9", 81.300, 275.000],
  ["M9", 81.300, 281.000],
  ["M9", 77.100, 269.000],
  ["M9", 77.100, 275.000],
  ["M9", 77.100, 281.000],
  ["M9", 72.900, 269.000],
  ["M9", 72.900, 275.000],
  ["M9", 72.900, 281.000],
  ["M9", 68.700, 269.000],
  ["M9", 68.700, 275.000],
  ["M9", 68.700, 281.000],
  ["M9", 131.300, 19.000],
  ["M9", 131.300, 25.000],
  ["M9", 131.300, 31.000],
  ["M9", 127.100, 19.000],
  ["M9", 127.100, 25.000],
  ["M9", 127.100, 31.000],
  ["M9", 122.900, 19.000],
  ["M9", 122.900, 25.000],
  ["M9", 122.900, 31.000],
  ["M9", 118.700, 19.000],
  ["M9", 118.700, 25.000],
  ["M9", 118.700, 31.000],
  ["M9", 131.300, 69.000],
  ["M9", 131.300, 75.000],
  ["M9", 131.300, 81.000],
  ["M9", 127.100, 69.000],
  ["M9", 127.100, 75.000],
  ["M9", 127.100, 81.000],
  ["M9", 122.900, 69.000],
  ["M9", 122.900, 75.000],
  ["M9", 122.900, 81.000],
  ["M9", 118.700, 69.000],
  ["M9", 118.700, 75.000],
  ["M9", 118.700, 81.000],
  ["M9", 131.300, 119.000],
  ["M9", 131.300, 125.000],
  ["M9", 131.300, 131.000],
  ["M9", 127.100, 119.000],
  ["M9", 127.100, 125.000],
  ["M9", 127.100, 131.000],
  ["M9", 122.900, 119.000],
  ["M9", 122.900, 125.000],
  ["M9", 122.900, 131.000],
  ["M9", 118.700, 119.000],
  ["M9", 118.700, 125.000],
  ["M9", 118.700, 131.000],
  ["M9", 131.300, 169.000],
  ["M9", 131.300, 175.000],
  ["M9", 131.300, 181.000],
  ["M9", 127.100, 169.000],
  ["M9", 127.100, 175.000],
  ["M9", 127.100, 181.000],
  ["M9", 122.900, 169.000],
  ["M9", 122.900, 175.000],
  ["M9", 122.900, 181.000],
  ["M9", 118.700, 169.000],
  ["M9", 118.700, 175.000],
  ["M9", 118.700, 181.000],
  ["M9", 131.300, 219.000],
  ["M9", 131.300, 225.000],
  ["M9", 131.300, 231.000],
  ["M9", 127.100, 219.000],
  ["M9", 127.100, 225.000],
  ["M9", 127.100, 231.000],
  ["M9", 122.900, 219.000],
  ["M9", 122.900, 225.000],
  ["M9", 122.900, 231.000],
  ["M9", 118.700, 219.000],
  ["M9", 118.700, 225.000],
  ["M9", 118.700, 231.000],
  ["M9", 131.300, 269.000],
  ["M9", 131.300, 275.000],
  ["M9", 131.300, 281.000],
  ["M9", 127.100, 269.000],
  ["M9", 127.100, 275.000],
  ["M9", 127.100, 281.000],
  ["M9", 122.900, 269.000],
  ["M9", 122.900, 275.000],
  ["M9", 122.900, 281.000],
  ["M9", 118.700, 269.000],
  ["M9", 118.700, 275.000],
  ["M9", 118.700, 281.000],
  ["M9", 181.300, 19.000],
  ["M9", 181.300, 25.000],
  ["M9", 181.300, 31.000],
  ["M9", 177.100, 19.000],
  ["M9", 177.100, 25.000],
  ["M9", 177.100, 31.000],
  ["M9", 172.900, 19.000],
  ["M9", 172.900, 25.000],
  ["M9", 172.900, 31.000],
  ["M9", 168.700, 19.000],
  ["M9", 168.700, 25.000],
  ["M9", 168.700, 31.000],
  ["M9", 181.300, 69.000],
  ["M9", 181.300, 75.000],
  ["M9", 181.300, 81.000],
  ["M9", 177.100, 69.000],
  ["M9", 177.100, 75.000],
  ["M9", 177.100, 81.000],
  ["M9", 172.900, 69.000],
  ["M9", 172.900, 75.000],
  ["M9", 172.900, 81.000],
  ["M9", 168.700, 69.000],
  ["M9", 168.700, 75.000],
  ["M9", 168.700, 81.000],
  ["M9", 181.300, 119.000],
  ["M9", 181.300, 125.000],
  ["M9", 181.300, 131.000],
  ["M9", 177.100, 119.000],
  ["M9", 177.100, 125.000],
  ["M9", 177.100, 131.000],
  ["M9", 172.900, 119.000],
  ["M9", 172.900, 125.000],
  ["M9", 172.900, 131.000],
  ["M9", 168.700, 119.000],
  ["M9", 168.700, 125.000],
  ["M9", 168.700, 131.000],
  ["M9", 181.300, 169.000],
  ["M9", 181.300, 175.000],
  ["M9", 181.300, 181.000],
  ["M9", 177.100, 169.000],
  ["M9", 177.100, 175.000],
  ["M9", 177.100, 181.000],
  ["M9", 172.900, 169.000],
  ["M9", 172.900, 175.000],
  ["M9", 172.900, 181.000],
  ["M9", 168.700, 169.000],
  ["M9", 168.700, 175.000],
  ["M9", 168.700, 181.000],
  ["M9", 181.300, 219.000],
  ["M9", 181.300, 225.000],
  ["M9", 181.300, 231.000],
  ["M9", 177.100, 219.000],
  ["M9", 177.100, 225.000],
  ["M9", 177.100, 231.000],
  ["M9", 172.900, 219.000],
  ["M9", 172.900, 225.000],
  ["M9", 172.900, 231.000],
  ["M9", 168.700, 219.000],
  ["M9", 168.700, 225.000],
  ["M9", 168.700, 231.000],
  ["M9", 181.300, 269.000],
  ["M9", 181.300, 275.000],
  ["M9", 181.300, 281.000],
  ["M9", 177.100, 269.000],
  ["M9", 177.100, 275.000],
  ["M9", 177.100, 281.000],
  ["M9", 172.900, 269.000],
  ["M9", 172.900, 275.000],
  ["M9", 172.900, 281.000],
  ["M9", 168.700, 269.000],
  ["M9", 168.700, 275.000],
  ["M9", 168.700, 281.000],
  ["M9", 231.300, 19.000],
  ["M9", 231.300, 25.000],
  ["M9", 231.300, 31.000],
  ["M9", 227.100, 19.000],
  ["M9", 227.100, 25.000],
  ["M9", 227.100, 31.000],
  ["M9", 222.900, 19.000],
  ["M9", 222.900, 25.000],
  ["M9", 222.900, 31.000],
  ["M9", 218.700, 19.000],
  ["M9", 218.700, 25.000],
  ["M9", 218.700, 31.000],
  ["M9", 231.300, 69.000],
  ["M9", 231.300, 75.000],
  ["M9", 231.300, 81.000],
  ["M9", 227.100, 69.000],
  ["M9", 227.100, 75.000],
  ["M9", 227.100, 81.000],
  ["M9", 222.900, 69.000],
  ["M9", 222.900, 75.000],
  ["M9", 222.900, 81.000],
  ["M9", 218.700, 69.000],
  ["M9", 218.700, 75.000],
  ["M9", 218.700, 81.000],
  ["M9", 231.300, 119.000],
  ["M9", 231.300, 125.000],
  ["M9", 231.300, 131.000],
  ["M9", 227.100, 119.000],
  ["M9", 227.100, 125.000],
  ["M9", 227.100, 131.000],
  ["M9", 222.900, 119.000],
  ["M9", 222.900, 125.000],
  ["M9", 222.900, 131.000],
  ["M9", 218.700, 119.000],
  ["M9", 218.700, 125.000],
  ["M9", 218.700, 131.000],
  ["M9", 231.300, 169.000],
  ["M9", 231.300, 175.000],
  ["M9", 231.300, 181.000],
  ["M9", 227.100, 169.000],
  ["M9", 227.100, 175.000],
  ["M9", 227.100, 181.000],
  ["M9", 222.900, 169.000],
  ["M9", 222.900, 175.000],
  ["M9", 222.900, 181.000],
  ["M9", 218.700, 169.000],
  ["M9", 218.700, 175.000],
  ["M9", 218.700, 181.000],
  ["M9", 231.300, 219.000],
  ["M9", 231.300, 225.000],
  ["M9", 231.300, 231.000],
  ["M9", 227.100, 219.000],
  ["M9", 227.100, 225.000],
  ["M9", 227.100, 231.000],
  ["M9", 222.900, 219.000],
  ["M9", 222.900, 225.000],
  ["M9", 222.900, 231.000],
  ["M9", 218.700, 219.000],
  ["M9", 218.700, 225.000],
  ["M9", 218.700, 231.000],
  ["M9", 231.300, 269.000],
  ["M9", 231.300, 275.000],
  ["M9", 231.300, 281.000],
  ["M9", 227.100, 269.000],
  ["M9", 227.100, 275.000],
  ["M9", 227.100, 281.000],
  ["M9", 222.900, 269.000],
  ["M9", 222.900, 275.000],
  ["M9", 222.900, 281.000],
  ["M9", 218.700, 269.000],
  ["M9", 218.700, 275.000],
  ["M9", 218.700, 281.000],
  ["M9", 281.300, 19.000],
  ["M9", 281.300, 25.000],
  ["M9", 281.300, 31.000],
  ["M9", 277.100, 19.000],
  ["M9", 277.100, 25.000],
  ["M9", 277.100, 31.000],
  ["M9", 272.900, 19.000],
  ["M9", 272.900, 25.000],
  ["M9", 272.900, 31.000],
  ["M9", 268.700, 19.000],
  ["M9", 268.700, 25.000],
  ["M9", 268.700, 31.000],
  ["M9", 281.300, 69.000],
  ["M9", 281.300, 75.000],
  ["M9", 281.300, 81.000],
  ["M9", 277.100, 69.000],
  ["M9", 277.100, 75.000],
  ["M9", 277.100, 81.000],
  ["M9", 272.900, 69.000],
  ["M9", 272.900, 75.000],
  ["M9", 272.900, 81.000],
  ["M9", 268.700, 69.000],
  ["M9", 268.700, 75.000],
  ["M9", 268.700, 81.000],
  ["M9", 281.300, 119.000],
  ["M9", 281.300, 125.000],
  ["M9", 281.300, 131.000],
  ["M9", 277.100, 119.000],
  ["M9", 277.100, 125.000],
  ["M9", 277.100, 131.000],
  ["M9", 272.900, 119.000],
  ["M9", 272.900, 125.000],
  ["M9", 272.900, 131.000],
  ["M9", 268.700, 119.000],
  ["M9", 268.700, 125.000],
  ["M9", 268.700, 131.000],
  ["M9", 281.300, 169.000],
  ["M9", 281.300, 175.000],
  ["M9", 281.300, 181.000],
  ["M9", 277.100, 169.000],
  ["M9", 277.100, 175.000],
  ["M9", 277.100, 181.000],
  ["M9", 272.900, 169.000],
  ["M9", 272.900, 175.000],
  ["M9", 272.900, 181.000],
  ["M9", 268.700, 169.000],
  ["M9", 268.700, 175.000],
  ["M9", 268.700, 181.000],
  ["M9", 281.300, 219.000],
  ["M9", 281.300, 225.000],
  ["M9", 281.300, 231.000],
  ["M9", 277.100, 219.000],
  ["M9", 277.100, 225.000],
  ["M9", 277.100, 231.000],
  ["M9", 272.900, 219.000],
  ["M9", 272.900, 225.000],
  ["M9", 272.900, 231.000],
  ["M9", 268.700, 219.000],
  ["M9", 268.700, 225.000],
  ["M9", 268.700, 231.000],
  ["M9", 281.300, 269.000],
  ["M9", 281.300, 275.000],
  ["M9", 281.300, 281.000],
  ["M9", 277.100, 269.000],
  ["M9", 277.100, 275.000],
  ["M9", 277.100, 281.000],
  ["M9", 272.900, 269.000],
  ["M9", 272.900, 275.000],
  ["M9", 272.900, 281.000],
  ["M9", 268.700, 269.000],
  ["M9", 268.700, 275.000],
  ["M9", 268.700, 281.000],
  ["M9", 331.300, 19.000],
  ["M9", 331.300, 25.000],
  ["M9", 331.300, 31.000],
  ["M9", 327.100, 19.000],
  ["M9", 327.100, 25.000],
  ["M9", 327.100, 31.000],
  ["M9", 322.900, 19.000],
  ["M9", 322.900, 25.000],
  ["M9", 322.900, 31.000],
  ["M9", 318.700, 19.000],
  ["M9", 318.700, 25.000],
  ["M9", 318.700, 31.000],
  ["M9", 331.300, 69.000],
  ["M9", 331.300, 75.000],
  ["M9", 331.300, 81.000],
  ["M9", 327.100, 69.000],
  ["M9", 327.100, 75.000],
  ["M9", 327.100, 81.000],
  ["M9", 322.900, 69.000],
  ["M9", 322.900, 75.000],
  ["M9", 322.900, 81.000],
  ["M9", 318.700, 69.000],
  ["M9", 318.700, 75.000],
  ["M9", 318.700, 81.000],
  ["M9", 331.300, 119.000],
  ["M9", 331.300, 125.000],
  ["M9", 331.300, 131.000],
  ["M9", 327.100, 119.000],
  ["M9", 327.100, 125.000],
  ["M9", 327.100, 131.000],
  ["M9", 322.900, 119.000],
  ["M9", 322.900, 125.000],
  ["M9", 322.900, 131.000],
  ["M9", 318.700, 119.000],
  ["M9", 318.700, 125.000],
  ["M9", 318.700, 131.000],
  ["M9", 331.300, 169.000],
  ["M9", 331.300, 175.000],
  ["M9", 331.300, 181.000],
  ["M9", 327.100, 169.000],
  ["M9", 327.100, 175.000],
  ["M9", 327.100, 181.000],
  ["M9", 322.900, 169.000],
  ["M9", 322.900, 175.000],
  ["M9", 322.900, 181.000],
  ["M9", 318.700, 169.000],
  ["M9", 318.700, 175.000],
  ["M9", 318.700, 181.000],
  ["M9", 331.300, 219.000],
  ["M9", 331.300, 225.000],
  ["M9", 331.300, 231.000],
  ["M9", 327.100, 219.000],
  ["M9", 327.100, 225.000],
  ["M9", 327.100, 231.000],
  ["M9", 322.900, 219.000],
  ["M9", 322.900, 225.000],
  ["M9", 322.900, 231.000],
  ["M9", 318.700, 219.000],
  ["M9", 318.700, 225.000],
  ["M9", 318.700, 231.000],
  ["M9", 331.300, 269.000],
  ["M9", 331.300, 275.000],
  ["M9", 331.300, 281.000],
  ["M9", 327.100, 269.000],
  ["M9", 327.100, 275.000],
  ["M9", 327.100, 281.000],
  ["M9", 322.900, 269.000],
  ["M9", 322.900, 275.000],
  ["M9", 322.900, 281.000],
  ["M9", 318.700, 269.000],
  ["M9", 318.700, 275.000],
  ["M9", 318.700, 281.000],
  ["M9", 381.300, 19.000],
  ["M9", 381.300, 25.000],
  ["M9", 381.300, 31.000],
  ["M9", 377.100, 19.000],
  ["M9", 377.100, 25.000],
  ["M9", 377.100, 31.000],
  ["M9", 372.900, 19.000],
  ["M9", 372.900, 25.000],
  ["M9", 372.900, 31.000],
  ["M9", 368.700, 19.000],
  ["M9", 368.700, 25.000],
  ["M9", 368.700, 31.000],
  ["M9", 381.300, 69.000],
  ["M9", 381.300, 75.000],
  ["M9", 381.300, 81.000],
  ["M9", 377.100, 69.000],
  ["M9", 377.100, 75.000],
  ["M9", 377.100, 81.000],
  ["M9", 372.900, 69.000],
  ["M9", 372.900, 75.000],
  ["M9", 372.900, 81.000],
  ["M9", 368.700, 69.000],
  ["M9", 368.700, 75.000],
  ["M9", 368.700, 81.000],
  ["M9", 381.300, 119.000],
  ["M9", 381.300, 125.000],
  ["M9", 381.300, 131.000],
  ["M9", 377.100, 119.000],
  ["M9", 377.100, 125.000],
  ["M9", 377.100, 131.000],
  ["M9", 372.900, 119.000],
  ["M9", 372.900, 125.000],
  ["M9", 372.900, 131.000],
  ["M9", 368.700, 119.000],
  ["M9", 368.700, 125.000],
  ["M9", 368.700, 131.000],
  ["M9", 381.300, 169.000],
  ["M9", 381.300, 175.000],
  ["M9", 381.300, 181.000],
  ["M9", 377.100, 169.000],
  ["M9", 377.100, 175.000],
  ["M9", 377.100, 181.000],
  ["M9", 372.900, 169.000],
  ["M9", 372.900, 175.000],
  ["M9", 372.900, 181.000],
  ["M9", 368.700, 169.000],
  ["M9", 368.700, 175.000],
  ["M9", 368.700, 181.000],
  ["M9", 381.300, 219.000],
  ["M9", 381.300, 225.000],
  ["M9", 381.300, 231.000],
  ["M9", 377.100, 219.000],
  ["M9", 377.100, 225.000],
  ["M9", 377.100, 231.000],
  ["M9", 372.900, 219.000],
  ["M9", 372.900, 225.000],
  ["M9", 372.900, 231.000],
  ["M9", 368.700, 219.000],
  ["M9", 368.700, 225.000],
  ["M9", 368.700, 231.000],
  ["M9", 381.300, 269.000],
  ["M9", 381.300, 275.000],
  ["M9", 381.300, 281.000],
  ["M9", 377.100, 269.000],
  ["M9", 377.100, 275.000],
  ["M9", 377.100, 281.000],
  ["M9", 372.900, 269.000],
  ["M9", 372.900, 275.000],
  ["M9", 372.900, 281.000],
  ["M9", 368.700, 269.000],
  ["M9", 368.700, 275.000],
  ["M9", 368.700, 281.000],
  ["M9", 431.300, 19.000],
  ["M9", 431.300, 25.000],
  ["M9", 431.300, 31.000],
  ["M9", 427.100, 19.000],
  ["M9", 427.100, 25.000],
  ["M9", 427.100, 31.000],
  ["M9", 422.900, 19.000],
  ["M9", 422.900, 25.000],
  ["M9", 422.900, 31.000],
  ["M9", 418.700, 19.000],
  ["M9", 418.700, 25.000],
  ["M9", 418.700, 31.000],
  ["M9", 431.300, 69.000],
  ["M9", 431.300, 75.000],
  ["M9", 431.300, 81.000],
  ["M9", 427.100, 69.000],
  ["M9", 427.100, 75.000],
  ["M9", 427.100, 81.000],
  ["M9", 422.900, 69.000],
  ["M9", 422.900, 75.000],
  ["M9", 422.900, 81.000],
  ["M9", 418.700, 69.000],
  ["M9", 418.700, 75.000],
  ["M9", 418.700, 81.000],
  ["M9", 431.300, 119.000],
  ["M9", 431.300, 125.000],
  ["M9", 431.300, 131.000],
  ["M9", 427.100, 119.000],
  ["M9", 427.100, 125.000],
  ["M9", 427.100, 131.000],
  ["M9", 422.900, 119.000],
  ["M9", 422.900, 125.000],
  ["M9", 422.900, 131.000],
  ["M9", 418.700, 119.000],
  ["M9", 418.700, 125.000],
  ["M9", 418.700, 131.000],
  ["M9", 431.300, 169.000],
  ["M9", 431.300, 175.000],
  ["M9", 431.300, 181.000],
  ["M9", 427.100, 169.000],
  ["M9", 427.100, 175.000],
  ["M9", 427.100, 181.000],
  ["M9", 422.900, 169.000],
  ["M9", 422.900, 175.000],
  ["M9", 422.900, 181.000],
  ["M9", 418.700, 169.000],
  ["M9", 418.700, 175.000],
  ["M9", 418.700, 181.000],
  ["M9", 431.300, 219.000],
  ["M9", 431.300, 225.000],
  ["M9", 431.300, 231.000],
  ["M9", 427.100, 219.000],
  ["M9", 427.100, 225.000],
  ["M9", 427.100, 231.000],
  ["M9", 422.900, 219.000],
  ["M9", 422.900, 225.000],
  ["M9", 422.900, 231.000],
  ["M9", 418.700, 219.000],
  ["M9", 418.700, 225.000],
  ["M9", 418.700, 231.000],
  ["M9", 431.300, 269.000],
  ["M9", 431.300, 275.000],
  ["M9", 431.300, 281.000],
  ["M9", 427.100, 269.000],
  ["M9", 427.100, 275.000],
  ["M9", 427.100, 281.000],
  ["M9", 422.900, 269.000],
  ["M9", 422.900, 275.000],
  ["M9", 422.900, 281.000],
  ["M9", 418.700, 269.000],
  ["M9", 418.700, 275.000],
  ["M9", 418.700, 281.000],
  ["M9", 481.300, 19.000],
  ["M9", 481.300, 25.000],
  ["M9", 481.300, 31.000],
  ["M9", 477.100, 19.000],
  ["M9", 477.100, 25.000],
  ["M9", 477.100, 31.000],
  ["M9", 472.900, 19.000],
  ["M9", 472.900, 25.000],
  ["M9", 472.900, 31.000],
  ["M9", 468.700, 19.000],
  ["M9", 468.700, 25.000],
  ["M9", 468.700, 31.000],
  ["M9", 481.300, 69.000],
  ["M9", 481.300, 75.000],
  ["M9", 481.300, 81.000],
  ["M9", 477.100, 69.000],
  ["M9", 477.100, 75.000],
  ["M9", 477.100, 81.000],
  ["M9", 472.900, 69.000],
  ["M9", 472.900, 75.000],
  ["M9", 472.900, 81.000],
  ["M9", 468.700, 69.000],
  ["M9", 468.700, 75.000],
  ["M9", 468.700, 81.000],
  ["M9", 481.300, 119.000],
  ["M9", 481.300, 125.000],
  ["M9", 481.300, 131.000],
  ["M9", 477.100, 119.000],
  ["M9", 477.100, 125.000],
  ["M9", 477.100, 131.000],
  ["M9", 472.900, 119.000],
  ["M9", 472.900, 125.000],
  ["M9", 472.900, 131.000],
  ["M9", 468.700, 119.000],
  ["M9", 468.700, 125.000],
  ["M9", 468.700, 131.000],
  ["M9", 481.300, 169.000],
  ["M9", 481.300, 175.000],
  ["M9", 481.300, 181.000],
  ["M9", 477.100, 169.000],
  ["M9", 477.100, 175.000],
  ["M9", 477.100, 181.000],
  ["M9", 472.900, 169.000],
  ["M9", 472.900, 175.000],
  ["M9", 472.900, 181.000],
  ["M9", 468.700, 169.000],
  ["M9", 468.700, 175.000],
  ["M9", 468.700, 181.000],
  ["M9", 481.300, 219.000],
  ["M9", 481.300, 225.000],
  ["M9", 481.300, 231.000],
  ["M9", 477.100, 219.000],
  ["M9", 477.100, 225.000],
  ["M9", 477.100, 231.000],
  ["M9", 472.900, 219.000],
  ["M9", 472.900, 225.000],
  ["M9", 472.900, 231.000],
  ["M9", 468.700, 219.000],
  ["M9", 468.700, 225.000],
  ["M9", 468.700, 231.000],
  ["M9", 481.300, 269.000],
  ["M9", 481.300, 275.000],
  ["M9", 481.300, 281.000],
  ["M9", 477.100, 269.000],
  ["M9", 477.100, 275.000],
  ["M9", 477.100, 281.000],
  ["M9", 472.900, 269.000],
  ["M9", 472.900, 275.000],
  ["M9", 472.900, 281.000],
  ["M9", 468.700, 269.000],
  ["M9", 468.700, 275.000],
  ["M9", 468.700, 281.000],
]
sources.VSS = [
  ["M9", 56.300, 44.000],
  ["M9", 56.300, 50.000],
  ["M9", 56.300, 56.000],
  ["M9", 52.100, 44.000],
  ["M9", 52.100, 50.000],
  ["M9", 52.100, 56.000],
  ["M9", 47.900, 44.000],
  ["M9", 47.900, 50.000],
  ["M9", 47.900, 56.000],
  ["M9", 43.700, 44.000],
  ["M9", 43.700, 50.000],
  ["M9", 43.700, 56.000],
  ["M9", 56.300, 94.000],
  ["M9", 56.300, 100.000],
  ["M9", 56.300, 106.000],
  ["M9", 52.100, 94.000],
  ["M9", 52.100, 100.000],
  ["M9", 52.100, 106.000],
  ["M9", 47.900, 94.000],
  ["M9", 47.900, 100.000],
  ["M9", 47.900, 106.000],
  ["M9", 43.700, 94.000],
  ["M9", 43.700, 100.000],
  ["M9", 43.700, 106.000],
  ["M9", 56.300, 144.000],
  ["M9", 56.300, 150.000],
  ["M9", 56.300, 156.000],
  ["M9", 52.100, 144.000],
  ["M9", 52.100, 150.000],
  ["M9", 52.100, 156.000],
  ["M9", 47.900, 144.000],
  ["M9", 47.900, 150.000],
  ["M9", 47.900, 156.000],
  ["M9", 43.700, 144.000],
  ["M9", 43.700, 150.000],
  ["M9", 43.700, 156.000],
  ["M9", 56.300, 194.000],
  ["M9", 56.300, 200.000],
  ["M9", 56.300, 206.000],
  ["M9", 52.100, 194.000],
  ["M9", 52.100, 200.000],
  ["M9", 52.100, 206.000],
  ["M9", 47.900, 194.000],
  ["M9", 47.900, 200.000],
  ["M9", 47.900, 206.000],
  ["M9", 43.700, 194.000],
  ["M9", 43.700, 200.000],
  ["M9", 43.700, 206.000],
  ["M9", 56.300, 244.000],
  ["M9", 56.300, 250.000],
  ["M9", 56.300, 256.000],
  ["M9", 52.100, 244.000],
  ["M9", 52.100, 250.000],
  ["M9", 52.100, 256.000],
  ["M9", 47.900, 244.000],
  ["M9", 47.900, 250.000],
  ["M9", 47.900, 256.000],
  ["M9", 43.700, 244.000],
  ["M9", 43.700, 250.000],
  ["M9", 43.700, 256.000],
  ["M9", 56.300, 294.000],
  ["M9", 56.300, 300.000],
  ["M9", 56.300, 306.000],
  ["M9", 52.100, 294.000],
  ["M9", 52.100, 300.000],
  ["M9", 52.100, 306.000],
  ["M9", 47.900, 294.000],
  ["M9", 47.900, 300.000],
  ["M9", 47.900, 306.000],
  ["M9", 43.700, 294.000],
  ["M9", 43.700, 300.000],
  ["M9", 43.700, 306.000],
  ["M9", 106.300, 44.000],
  ["M9", 106.300, 50.000],
  ["M9", 106.300, 56.000],
  ["M9", 102.100, 44.000],
  ["M9", 102.100, 50.000],
  ["M9", 102.100, 56.000],
  ["M9", 97.900, 44.000],
  ["M9", 97.900, 50.000],
  ["M9", 97.900, 56.000],
  ["M9", 93.700, 44.000],
  ["M9", 93.700, 50.000],
  ["M9", 93.700, 56.000],
  ["M9", 106.300, 94.000],
  ["M9", 106.300, 100.000],
  ["M9", 106.300, 106.000],
  ["M9", 102.100, 94.000],
  ["M9", 102.100, 100.000],
  ["M9", 102.100, 106.000],
  ["M9", 97.900, 94.000],
  ["M9", 97.900, 100.000],
  ["M9", 97.900, 106.000],
  ["M9", 93.700, 94.000],
  ["M9", 93.700, 100.000],
  ["M9", 93.700, 106.000],
  ["M9", 106.300, 144.000],
  ["M9", 106.300, 150.000],
  ["M9", 106.300, 156.000],
  ["M9", 102.100, 144.000],
  ["M9", 102.100, 150.000],
  ["M9", 102.100, 156.000],
  ["M9", 97.900, 144.000],
  ["M9", 97.900, 150.000],
  ["M9", 97.900, 156.000],
  ["M9", 93.700, 144.000],
  ["M9", 93.700, 150.000],
  ["M9", 93.700, 156.000],
  ["M9", 106.300, 194.000],
  ["M9", 106.300, 200.000],
  ["M9", 106.300, 206.000],
  ["M9", 102.100, 194.000],
  ["M9", 102.100, 200.000],
  ["M9", 102.100, 206.000],
  ["M9", 97.900, 194.000],
  ["M9", 97.900, 200.000],
  ["M9", 97.900, 206.000],
  ["M9", 93.700, 194.000],
  ["M9", 93.700, 200.000],
  ["M9", 93.700, 206.000],
  ["M9", 106.300, 244.000],
  ["M9", 106.300, 250.000],
  ["M9", 106.300, 256.000],
  ["M9", 102.100, 244.000],
  ["M9", 102.100, 250.000],
  ["M9", 102.100, 256.000],
  ["M9", 97.900, 244.000],
  ["M9", 97.900, 250.000],
  ["M9", 97.900, 256.000],
  ["M9", 93.700, 244.000],
  ["M9", 93.700, 250.000],
  ["M9", 93.700, 256.000],
  ["M9", 106.300, 294.000],
  ["M9", 106.300, 300.000],
  ["M9", 106.300, 306.000],
  ["M9", 102.100, 294.000],
  ["M9", 102.100, 300.000],
  ["M9", 102.100, 306.000],
  ["M9", 97.900, 294.000],
  ["M9", 97.900, 300.000],
  ["M9", 97.900, 306.000],
  ["M9", 93.700, 294.000],
  ["M9", 93.700, 300.000],
  ["M9", 93.700, 306.000],
  ["M9", 156.300, 44.000],
  ["M9", 156.300, 50.000],
  ["M9", 156.300, 56.000],
  ["M9", 152.100, 44.000],
  ["M9", 152.100, 50.000],
  ["M9", 152.100, 56.000],
  ["M9", 147.900, 44.000],
  ["M9", 147.900, 50.000],
  ["M9", 147.900, 56.000],
  ["M9", 143.700, 44.000],
  ["M9", 143.700, 50.000],
  ["M9", 143.700, 56.000],
  ["M9", 156.300, 94.000],
  ["M9", 156.300, 100.000],
  ["M9", 156.300, 106.000],
  ["M9", 152.100, 94.000],
  ["M9", 152.100, 100.000],
  ["M9", 152.100, 106.000],
  ["M9", 147.900, 94.000],
  ["M9", 147.900, 100.000],
  ["M9", 147.900, 106.000],
  ["M9", 143.700, 94.000],
  ["M9", 143.700, 100.000],
  ["M9", 143.700, 106.000],
  ["M9", 156.300, 144.000],
  ["M9", 156.300, 150.000],
  ["M9", 156.300, 156.000],
  ["M9", 152.100, 144.000],
  ["M9", 152.100, 150.000],
  ["M9", 152.100, 156.000],
  ["M9", 147.900, 144.000],
  ["M9", 147.900, 150.000],
  ["M9", 147.900, 156.000],
  ["M9", 143.700, 144.000],
  ["M9", 143.700, 150.000],
  ["M9", 143.700, 156.000],
  ["M9", 156.300, 194.000],
  ["M9", 156.300, 200.000],
  ["M9", 156.300, 206.000],
  ["M9", 152.100, 194.000],
  ["M9", 152.100, 200.000],
  ["M9", 152.100, 206.000],
  ["M9", 147.900, 194.000],
  ["M9", 147.900, 200.000],
  ["M9", 147.900, 206.000],
  ["M9", 143.700, 194.000],
  ["M9", 143.700, 200.000],
  ["M9", 143.700, 206.000],
  ["M9", 156.300, 244.000],
  ["M9", 156.300, 250.000],
  ["M9", 156.300, 256.000],
  ["M9", 152.100, 244.000],
  ["M9", 152.100, 250.000],
  ["M9", 152.100, 256.000],
  ["M9", 147.900, 244.000],
  ["M9", 147.900, 250.000],
  ["M9", 147.900, 256.000],
  ["M9", 143.700, 244.000],
  ["M9", 143.700, 250.000],
  ["M9", 143.700, 256.000],
  ["M9", 156.300, 294.000],
  ["M9", 156.300, 300.000],
  ["M9", 156.300, 306.000],
  ["M9", 152.100, 294.000],
  ["M9", 152.100, 300.000],
  ["M9", 152.100, 306.000],
  ["M9", 147.900, 294.000],
  ["M9", 147.900, 300.000],
  ["M9", 147.900, 306.000],
  ["M9", 143.700, 294.000],
  ["M9", 143.700, 300.000],
  ["M9", 143.700, 306.000],
  ["M9", 206.300, 44.000],
  ["M9", 206.300, 50.000],
  ["M9", 206.300, 56.000],
  ["M9", 202.100, 44.000],
  ["M9", 202.100, 50.000],
  ["M9", 202.100, 56.000],
  ["M9", 197.900, 44.000],
  ["M9", 197.900, 50.000],
  ["M9", 197.900, 56.000],
  ["M9", 193.700, 44.000],
  ["M9", 193.700, 50.000],
  ["M9", 193.700, 56.000],
  ["M9", 206.300, 94.000],
  ["M9", 206.300, 100.000],
  ["M9", 206.300, 106.000],
  ["M9", 202.100, 94.000],
  ["M9", 202.100, 100.000],
  ["M9", 202.100, 106.000],
  ["M9", 197.900, 94.000],
  ["M9", 197.900, 100.000],
  ["M9", 197.900, 106.000],
  ["M9", 193.700, 94.000],
  ["M9", 193.700, 100.000],
  ["M9", 193.700, 106.000],
  ["M9", 206.300, 144.000],
  ["M9", 206.300, 150.000],
  ["M9", 206.300, 156.000],
  ["M9", 202.100, 144.000],
  ["M9", 202.100, 150.000],
  ["M9", 202.100, 156.000],
  ["M9", 197.900, 144.000],
  ["M9", 197.900, 150.000],
  ["M9", 197.900, 156.000],
  ["M9", 193.700, 144.000],
  ["M9", 193.700, 150.000],
  ["M9", 193.700, 156.000],
  ["M9", 206.300, 194.000],
  ["M9", 206.300, 200.000],
  ["M9", 206.300, 206.000],
  ["M9", 202.100, 194.000],
  ["M9", 202.100, 200.000],
  ["M9", 202.100, 206.000],
  ["M9", 197.900, 194.000],
  ["M9", 197.900, 200.000],
  ["M9", 197.900, 206.000],
  ["M9", 193.700, 194.000],
  ["M9", 193.700, 200.000],
  ["M9", 193.700, 206.000],
  ["M9", 206.300, 244.000],
  ["M9", 206.300, 250.000],
  ["M9", 206.300, 256.000],
  ["M9", 202.100, 244.000],
  ["M9", 202.100, 250.000],
  ["M9", 202.100, 256.000],
  ["M9", 197.900, 244.000],
  ["M9", 197.900, 250.000],
  ["M9", 197.900, 256.000],
  ["M9", 193.700, 244.000],
  ["M9", 193.700, 250.000],
  ["M9", 193.700, 256.000],
  ["M9", 206.300, 294.000],
  ["M9", 206.300, 300.000],
  ["M9", 206.300, 306.000],
  ["M9", 202.100, 294.000],
  ["M9", 202.100, 300.000],
  ["M9", 202.100, 306.000],
  ["M9", 197.900, 294.000],
  ["M9", 197.900, 300.000],
  ["M9", 197.900, 306.000],
  ["M9", 193.700, 294.000],
  ["M9", 193.700, 300.000],
  ["M9", 193.700, 306.000],
  ["M9", 256.300, 44.000],
  ["M9", 256.300, 50.000],
  ["M9", 256.300, 56.000],
  ["M9", 252.100, 44.000],
  ["M9", 252.100, 50.000],
  ["M9", 252.100, 56.000],
  ["M9", 247.900, 44.000],
  ["M9", 247.900, 50.000],
  ["M9", 247.900, 56.000],
  ["M9", 243.700, 44.000],
  ["M9", 243.700, 50.000],
  ["M9", 243.700, 56.000],
  ["M9", 256.300, 94.000],
  ["M9", 256.300, 100.000],
  ["M9", 256.300, 106.000],
  ["M9", 252.100, 94.000],
  ["M9", 252.100, 100.000],
  ["M9", 252.100, 106.000],
  ["M9", 247.900, 94.000],
  ["M9", 247.900, 100.000],
  ["M9", 247.900, 106.000],
  ["M9", 243.700, 94.000],
  ["M9", 243.700, 100.000],
  ["M9", 243.700, 106.000],
  ["M9", 256.300, 144.000],
  ["M9", 256.300, 150.000],
  ["M9", 256.300, 156.000],
  ["M9", 252.100, 144.000],
  ["M9", 252.100, 150.000],
  ["M9", 252.100, 156.000],
  ["M9", 247.900, 144.000],
  ["M9", 247.900, 150.000],
  ["M9", 247.900, 156.000],
  ["M9", 243.700, 144.000],
  ["M9", 243.700, 150.000],
  ["M9", 243.700, 156.000],
  ["M9", 256.300, 194.000],
  ["M9", 256.300, 200.000],
  ["M9", 256.300, 206.000],
  ["M9", 252.100, 194.000],
  ["M9", 252.100, 200.000],
  ["M9", 252.100, 206.000],
  ["M9", 247.900, 194.000],
  ["M9", 247.900, 200.000],
  ["M9", 247.900, 206.000],
  ["M9", 243.700, 194.000],
  ["M9", 243.700, 200.000],
  ["M9", 243.700, 206.000],
  ["M9", 256.300, 244.000],
  ["M9", 256.300, 250.000],
  ["M9", 256.300, 256.000],
  ["M9", 252.100, 244.000],
  ["M9", 252.100, 250.000],
  ["M9", 252.100, 256.000],
  ["M9", 247.900, 244.000],
  ["M9", 247.900, 250.000],
  ["M9", 247.900, 256.000],
  ["M9", 243.700, 244.000],
  ["M9", 243.700, 250.000],
  ["M9", 243.700, 256.000],
  ["M9", 256.300, 294.000],
  ["M9", 256.300, 300.000],
  ["M9", 256.300, 306.000],
  ["M9", 252.100, 294.000],
  ["M9", 252.100, 300.000],
  ["M9", 252.100, 306.000],
  ["M9", 247.900, 294.000],
  ["M9", 247.900, 300.000],
  ["M9", 247.900, 306.000],
  ["M9", 243.700, 294.000],
  ["M9", 243.700, 300.000],
  ["M9", 243.700, 306.000],
  ["M9", 306.300, 44.000],
  ["M9", 306.300, 50.000],
  ["M9", 306.300, 56.000],
  ["M9", 302.100, 44.000],
  ["M9", 302.100, 50.000],
  ["M9", 302.100, 56.000],
  ["M9", 297.900, 44.000],
  ["M9", 297.900, 50.000],
  ["M9", 297.900, 56.000],
  ["M9", 293.700, 44.000],
  ["M9", 293.700, 50.000],
  ["M9", 293.700, 56.000],
  ["M9", 306.300, 94.000],
  ["M9", 306.300, 100.000],
  ["M9", 306.300, 106.000],
  ["M9", 302.100, 94.000],
  ["M9", 302.100, 100.000],
  ["M9", 302.100, 106.000],
  ["M9", 297.900, 94.000],
  ["M9", 297.900, 100.000],
  ["M9", 297.900, 106.000],
  ["M9", 293.700, 94.000],
  ["M9", 293.700, 100.000],
  ["M9", 293.700, 106.000],
  ["M9", 306.300, 144.000],
  ["M9", 306.300, 150.000],
  ["M9", 306.300, 156.000],
  ["M9", 302.100, 144.000],
  ["M9", 302.100, 150.000],
  ["M9", 302.100, 156.000],
  ["M9", 297.900, 144.000],
  ["M9", 297.900, 150.000],
  ["M9", 297.900, 156.000],
  ["M9", 293.700, 144.000],
  ["M9", 293.700, 150.000],
  ["M9", 293.700, 156.000],
  ["M9", 306.300, 194.000],
  ["M9", 306.300, 200.000],
  ["M9", 306.300, 206.000],
  ["M9", 302.100, 194.000],
  ["M9", 302.100, 200.000],
  ["M9", 302.100, 206.000],
  ["M9", 297.900, 194.000],
  ["M9", 297.900, 200.000],
  ["M9", 297.900, 206.000],
  ["M9", 293.700, 194.000],
  ["M9", 293.700, 200.000],
  ["M9", 293.700, 206.000],
  ["M9", 306.300, 244.000],
  ["M9", 306.300, 250.000],
  ["M9", 306.300, 256.000],
  ["M9", 302.100, 244.000],
  ["M9", 302.100, 250.000],
  ["M9", 302.100, 256.000],
  ["M9", 297.900, 244.000],
  ["M9", 297.900, 250.000],
  ["M9", 297.900, 256.000],
  ["M9", 293.700, 244.000],
  ["M9", 293.700, 250.000],
  ["M9", 293.700, 256.000],
  ["M9", 306.300, 294.000],
  ["M9", 306.300, 300.000],
  ["M9", 306.300, 306.000],
  ["M9", 302.100, 294.000],
  ["M9", 302.100, 300.000],
  ["M9", 302.100, 306.000],
  ["M9", 297.900, 294.000],
  ["M9", 297.900, 300.000],
  ["M9", 297.900, 306.000],
  ["M9", 293.700, 294.000],
  ["M9", 293.700, 300.000],
  ["M9", 293.700, 306.000],
  ["M9", 356.300, 44.000],
  ["M9", 356.300, 50.000],
  ["M9", 356.300, 56.000],
  ["M9", 352.100, 44.000],
  ["M9", 352.100, 50.000],
  ["M9", 352.100, 56.000],
  ["M9", 347.900, 44.000],
  ["M9", 347.900, 50.000],
  ["M9", 347.900, 56.000],
  ["M9", 343.700, 44.000],
  ["M9", 343.700, 50.000],
  ["M9", 343.700, 56.000],
  ["M9", 356.300, 94.000],
  ["M9", 356.300, 100.000],
  ["M9", 356.300, 106.000],
  ["M9", 352.100, 94.000],
  ["M9", 352.100, 100.000],
  ["M9", 352.100, 106.000],
  ["M9", 347.900, 94.000],
  ["M9", 347.900, 100.000],
  ["M9", 347.900, 106.000],
  ["M9", 343.700, 94.000],
  ["M9", 343.700, 100.000],
  ["M9", 343.700, 106.000],
  ["M9", 356.300, 144.000],
  ["M9", 356.300, 150.000],
  ["M9", 356.300, 156.000],
  ["M9", 352.100, 144.000],
  ["M9", 352.100, 150.000],
  ["M9", 352.100, 156.000],
  ["M9", 347.900, 144.000],
  ["M9", 347.900, 150.000],
  ["M9", 347.900, 156.000],
  ["M9", 343.700, 144.000],
  ["M9", 343.700, 150.000],
  ["M9", 343.700, 156.000],
  ["M9", 356.300, 194.000],
  ["M9", 356.300, 200.000],
  ["M9", 356.300, 206.000],
  ["M9", 352.100, 194.000],
  ["M9", 352.100, 200.000],
  ["M9", 352.100, 206.000],
  ["M9", 347.900, 194.000],
  ["M9", 347.900, 200.000],
  ["M9", 347.900, 206.000],
  ["M9", 343.700, 194.000],
  ["M9", 343.700, 200.000],
  ["M9", 343.700, 206.000],
  ["M9", 356.300, 244.000],
  ["M9", 356.300, 250.000],
  ["M9", 356.300, 256.000],
  ["M9", 352.100, 244.000],
  ["M9", 352.100, 250.000],
  ["M9", 352.100, 256.000],
  ["M9", 347.900, 244.000],
  ["M9", 347.900, 250.000],
  ["M9", 347.900, 256.000],
  ["M9", 343.700, 244.000],
  ["M9", 343.700, 250.000],
  ["M9", 343.700, 256.000],
  ["M9", 356.300, 294.000],
  ["M9", 356.300, 300.000],
  ["M9", 356.300, 306.000],
  ["M9", 352.100, 294.000],
  ["M9", 352.100, 300.000],
  ["M9", 352.100, 306.000],
  ["M9", 347.900, 294.000],
  ["M9", 347.900, 300.000],
  ["M9", 347.900, 306.000],
  ["M9", 343.700, 294.000],
  ["M9", 343.700, 300.000],
  ["M9", 343.700, 306.000],
  ["M9", 406.300, 44.000],
  ["M9", 406.300, 50.000],
  ["M9", 406.300, 56.000],
  ["M9", 402.100, 44.000],
  ["M9", 402.100, 50.000],
  ["M9", 402.100, 56.000],
  ["M9", 397.900, 44.000],
  ["M9", 397.900, 50.000],
  ["M9", 397.900, 56.000],
  ["M9", 393.700, 44.000],
  ["M9", 393.700, 50.000],
  ["M9", 393.700, 56.000],
  ["M9", 406.300, 94.000],
  ["M9", 406.300, 100.000],
  ["M9", 406.300, 106.000],
  ["M9", 402.100, 94.000],
  ["M9", 402.100, 100.000],
  ["M9", 402.100, 106.000],
  ["M9", 397.900, 94.000],
  ["M9", 397.900, 100.000],
  ["M9", 397.900, 106.000],
  ["M9", 393.700, 94.000],
  ["M9", 393.700, 100.000],
  ["M9", 393.700, 106.000],
  ["M9", 406.300, 144.000],
  ["M9", 406.300, 150.000],
  ["M9", 406.300, 156.000],
  ["M9", 402.100, 144.000],
  ["M9", 402.100, 150.000],
  ["M9", 402.100, 156.000],
  ["M9", 397.900, 144.000],
  ["M9", 397.900, 150.000],
  ["M9", 397.900, 156.000],
  ["M9", 393.700, 144.000],
  ["M9", 393.700, 150.000],
  ["M9", 393.700, 156.000],
  ["M9", 406.300, 194.000],
  ["M9", 406.300, 200.000],
  ["M9", 406.300, 206.000],
  ["M9", 402.100, 194.000],
  ["M9", 402.100, 200.000],
  ["M9", 402.100, 206.000],
  ["M9", 397.900, 194.000],
  ["M9", 397.900, 200.000],
  ["M9", 397.900, 206.000],
  ["M9", 393.700, 194.000],
  ["M9", 393.700, 200.000],
  ["M9", 393.700, 206.000],
  ["M9", 406.300, 244.000],
  ["M9", 406.300, 250.000],
  ["M9", 406.300, 256.000],
  ["M9", 402.100, 244.000],
  ["M9", 402.100, 250.000],
  ["M9", 402.100, 256.000],
  ["M9", 397.900, 244.000],
  ["M9", 397.900, 250.000],
  ["M9", 397.900, 256.000],
  ["M9", 393.700, 244.000],
  ["M9", 393.700, 250.000],
  ["M9", 393.700, 256.000],
  ["M9", 406.300, 294.000],
  ["M9", 406.300, 300.000],
  ["M9", 406.300, 306.000],
  ["M9", 402.100, 294.000],
  ["M9", 402.100, 300.000],
  ["M9", 402.100, 306.000],
  ["M9", 397.900, 294.000],
  ["M9", 397.900, 300.000],
  ["M9", 397.900, 306.000],
  ["M9", 393.700, 294.000],
  ["M9", 393.700, 300.000],
  ["M9", 393.700, 306.000],
  ["M9", 456.300, 44.000],
  ["M9", 456.300, 50.000],
  ["M9", 456.300, 56.000],
  ["M9", 452.100, 44.000],
  ["M9", 452.100, 50.000],
  ["M9", 452.100, 56.000],
  ["M9", 447.900, 44.000],
  ["M9", 447.900, 50.000],
  ["M9", 447.900, 56.000],
  ["M9", 443.700, 44.000],
  ["M9", 443.700, 50.000],
  ["M9", 443.700, 56.000],
  ["M9", 456.300, 94.000],
  ["M9", 456.300, 100.000],
  ["M9", 456.300, 106.000],
  ["M9", 452.100, 94.000],
  ["M9", 452.100, 100.000],
  ["M9", 452.100, 106.000],
  ["M9", 447.900, 94.000],
  ["M9", 447.900, 100.000],
  ["M9", 447.900, 106.000],
  ["M9", 443.700, 94.000],
  ["M9", 443.700, 100.000],
  ["M9", 443.700, 106.000],
  ["M9", 456.300, 144.000],
  ["M9", 456.300, 150.000],
  ["M9", 456.300, 156.000],
  ["M9", 452.100, 144.000],
  ["M9", 452.100, 150.000],
  ["M9", 452.100, 156.000],
  ["M9", 447.900, 144.000],
  ["M9", 447.900, 150.000],
  ["M9", 447.900, 156.000],
  ["M9", 443.700, 144.000],
  ["M9", 443.700, 150.000],
  ["M9", 443.700, 156.000],
  ["M9", 456.300, 194.000],
  ["M9", 456.300, 200.000],
  ["M9", 456.300, 206.000],
  ["M9", 452.100, 194.000],
  ["M9", 452.100, 200.000],
  ["M9", 452.100, 206.000],
  ["M9", 447.900, 194.000],
  ["M9", 447.900, 200.000],
  ["M9", 447.900, 206.000],
  ["M9", 443.700, 194.000],
  ["M9", 443.700, 200.000],
  ["M9", 443.700, 206.000],
  ["M9", 456.300, 244.000],
  ["M9", 456.300, 250.000],
  ["M9", 456.300, 256.000],
  ["M9", 452.100, 244.000],
  ["M9", 452.100, 250.000],
  ["M9", 452.100, 256.000],
  ["M9", 447.900, 244.000],
  ["M9", 447.900, 250.000],
  ["M9", 447.900, 256.000],
  ["M9", 443.700, 244.000],
  ["M9", 443.700, 250.000],
  ["M9", 443.700, 256.000],
  ["M9", 456.300, 294.000],
  ["M9", 456.300, 300.000],
  ["M9", 456.300, 306.000],
  ["M9", 452.100, 294.000],
  ["M9", 452.100, 300.000],
  ["M9", 452.100, 306.000],
  ["M9", 447.900, 294.000],
  ["M9", 447.900, 300.000],
  ["M9", 447.900, 306.000],
  ["M9", 443.700, 294.000],
  ["M9", 443.700, 300.000],
  ["M9", 443.700, 306.000],
  ["M9", 506.300, 44.000],
  ["M9", 506.300, 50.000],
  ["M9", 506.300, 56.000],
  ["M9", 502.100, 44.000],
  ["M9", 502.100, 50.000],
  ["M9", 502.100, 56.000],
  ["M9", 497.900, 44.000],
  ["M9", 497.900, 50.000],
  ["M9", 497.900, 56.000],
  ["M9", 493.700, 44.000],
  ["M9", 493.700, 50.000],
  ["M9", 493.700, 56.000],
  ["M9", 506.300, 94.000],
  ["M9", 506.300, 100.000],
  ["M9", 506.300, 106.000],
  ["M9", 502.100, 94.000],
  ["M9", 502.100, 100.000],
  ["M9", 502.100, 106.000],
  ["M9", 497.900, 94.000],
  ["M9", 497.900, 100.000],
  ["M9", 497.900, 106.000],
  ["M9", 493.700, 94.000],
  ["M9", 493.700, 100.000],
  ["M9", 493.700, 106.000],
  ["M9", 506.300, 144.000],
  ["M9", 506.300, 150.000],
  ["M9", 506.300, 156.000],
  ["M9", 502.100, 144.000],
  ["M9", 502.100, 150.000],
  ["M9", 502.100, 156.000],
  ["M9", 497.900, 144.000],
  ["M9", 497.900, 150.000],
  ["M9", 497.900, 156.000],
  ["M9", 493.700, 144.000],
  ["M9", 493.700, 150.000],
  ["M9", 493.700, 156.000],
  ["M9", 506.300, 194.000],
  ["M9", 506.300, 200.000],
  ["M9", 506.300, 206.000],
  ["M9", 502.100, 194.000],
  ["M9", 502.100, 200.000],
  ["M9", 502.100, 206.000],
  ["M9", 497.900, 194.000],
  ["M9", 497.900, 200.000],
  ["M9", 497.900, 206.000],
  ["M9", 493.700, 194.000],
  ["M9", 493.700, 200.000],
  ["M9", 493.700, 206.000],
  ["M9", 506.300, 244.000],
  ["M9", 506.300, 250.000],
  ["M9", 506.300, 256.000],
  ["M9", 502.100, 244.000],
  ["M9", 502.100, 250.000],
  ["M9", 502.100, 256.000],
  ["M9", 497.900, 244.000],
  ["M9", 497.900, 250.000],
  ["M9", 497.900, 256.000],
  ["M9", 493.700, 244.000],
  ["M9", 493.700, 250.000],
  ["M9", 493.700, 256.000],
  ["M9", 506.300, 294.000],
  ["M9", 506.300, 300.000],
  ["M9", 506.300, 306.000],
  ["M9", 502.100, 294.000],
  ["M9", 502.100, 300.000],
  ["M9", 502.100, 306.000],
  ["M9", 497.900, 294.000],
  ["M9", 497.900, 300.000],
  ["M9", 497.900, 306.000],
  ["M9", 493.700, 294.000],
  ["M9", 493.700, 300.000],
  ["M9", 493.700, 306.000],
]

# Each slice draws its standard cells' power from its own sign-off on the
# workload (6.9 mW) and the specification's IR figures for its memories: three
# 256x64 at 2.0 mW, one 128x64 at 1.2 mW and four 1R1W at 1.8 mW, 14.4 mW in
# all. The slice's own run adds those figures to the memories' Liberty power
# (29.7 mW), so its 51.0 mW overstates the memories for this analysis.
[power.macro_mw]
sge_slice = 21.3
