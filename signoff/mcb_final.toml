# ------------------------------------------------------------------
# mcb_final.toml : final revision sign-off configuration
# ------------------------------------------------------------------

include = "signoff/mcb_final.limits.toml"
design  = "designs/mcb_final.json"

[files]
synth = "build/mcb_final/synth/mcb.v"
def   = "build/mcb_final/final/mcb.def"
gds   = "build/mcb_final/final/mcb.gds"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Supply feed
# ------------------------------------------------------------------

# The cluster's bump array places the bumps of each rail on a 50 um grid,
# VSS offset from VDD by 25 um in x and y, so unlike bumps stand 35 um
# apart. The block is placed with a row of each rail across the macro band
# (VDD rows at y = 12.5, 62.5 and 112.5 um, VSS rows at 37.5 and 87.5 um,
# VDD columns at x = 25 + 50k). A 16 um pad lands on every M9 strap of its
# rail that lies wholly under it, and each such strap is fed at three points
# 6 um apart. No bump lands on the keep-out.
[power]
sources.VDD = [
  ["M9",  19.28,   6.5], ["M9",  19.28,  12.5], ["M9",  19.28,  18.5], ["M9",  30.08,   6.5], ["M9",  30.08,  12.5], ["M9",  30.08,  18.5],
  ["M9",  73.28,   6.5], ["M9",  73.28,  12.5], ["M9",  73.28,  18.5], ["M9", 127.28,   6.5], ["M9", 127.28,  12.5], ["M9", 127.28,  18.5],
  ["M9", 170.48,   6.5], ["M9", 170.48,  12.5], ["M9", 170.48,  18.5], ["M9", 181.28,   6.5], ["M9", 181.28,  12.5], ["M9", 181.28,  18.5],
  ["M9",  19.28,  56.5], ["M9",  19.28,  62.5], ["M9",  19.28,  68.5], ["M9",  30.08,  56.5], ["M9",  30.08,  62.5], ["M9",  30.08,  68.5],
  ["M9",  73.28,  56.5], ["M9",  73.28,  62.5], ["M9",  73.28,  68.5], ["M9", 127.28,  56.5], ["M9", 127.28,  62.5], ["M9", 127.28,  68.5],
  ["M9", 170.48,  56.5], ["M9", 170.48,  62.5], ["M9", 170.48,  68.5], ["M9", 181.28,  56.5], ["M9", 181.28,  62.5], ["M9", 181.28,  68.5],
  ["M9",  19.28, 106.5], ["M9",  19.28, 112.5], ["M9",  19.28, 118.5], ["M9",  30.08, 106.5], ["M9",  30.08, 112.5], ["M9",  30.08, 118.5],
  ["M9",  73.28, 106.5], ["M9",  73.28, 112.5], ["M9",  73.28, 118.5], ["M9", 127.28, 106.5], ["M9", 127.28, 112.5], ["M9", 127.28, 118.5],
]
sources.VSS = [
  ["M9",  46.28,  31.5], ["M9",  46.28,  37.5], ["M9",  46.28,  43.5], ["M9",  57.08,  31.5], ["M9",  57.08,  37.5], ["M9",  57.08,  43.5],
  ["M9", 100.28,  31.5], ["M9", 100.28,  37.5], ["M9", 100.28,  43.5], ["M9", 143.48,  31.5], ["M9", 143.48,  37.5], ["M9", 143.48,  43.5],
  ["M9", 154.28,  31.5], ["M9", 154.28,  37.5], ["M9", 154.28,  43.5],
  ["M9",  46.28,  81.5], ["M9",  46.28,  87.5], ["M9",  46.28,  93.5], ["M9",  57.08,  81.5], ["M9",  57.08,  87.5], ["M9",  57.08,  93.5],
  ["M9", 100.28,  81.5], ["M9", 100.28,  87.5], ["M9", 100.28,  93.5], ["M9", 143.48,  81.5], ["M9", 143.48,  87.5], ["M9", 143.48,  93.5],
  ["M9", 154.28,  81.5], ["M9", 154.28,  87.5], ["M9", 154.28,  93.5],
]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; scan_en at 0 is functional mode"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "NONSEQ and SEQ are served alike and IDLE and BUSY alike, so htrans[1] alone tells a transfer"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_request_fifo.write_gray", "u_request_fifo.read_gray",
          "u_response_fifo.write_gray", "u_response_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit through a two-stage mcb_sync of the other domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_request_fifo.write_state[0]", "u_request_fifo.write_acknowledge",
          "u_request_fifo.read_state[0]", "u_request_fifo.read_acknowledge",
          "u_response_fifo.write_state[0]", "u_response_fifo.write_acknowledge",
          "u_response_fifo.read_state[0]", "u_response_fifo.read_acknowledge"]
reason = "four-phase reset handshake between the FIFO halves: request and acknowledge flops, each through a two-stage mcb_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_request_fifo.storage", "u_response_fifo.storage"]
reason = "FIFO words are written in the write domain and read only at entries that the synchronized write pointer shows as filled"

# ------------------------------------------------------------------
# Outline and pins of the base
# ------------------------------------------------------------------

[frozen]
start  = "build/mcb_base/final/mcb.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision takes the base's place at the top level, so its outline and every pin's edge, layer and position stay as routed in the base"
