include = "signoff/pie.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pie/synth/pie_synth.v"
odb = "build/pie/route/pie_final.odb"
gds = "build/pie/final/pie.gds"

# Hand-off views, copied from the build by make views-commit
[[rebuilt]]
committed = "views/pie.lef"
built = "build/pie/views/pie.lef"

[[rebuilt]]
committed = "views/pie_*.lib"
built = "build/pie/views/pie_*.lib"

[[mode]]
name = "func"
sdc = ["constraints/pie_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pie_scan.sdc"]

# Ordering, ageing, tap reset, time-of-day load and the catch-up after a stall, judged
# against the hops the bench sent
[[extra_bench]]
top = "pie_tb"
files = ["model/pie_model_pkg.sv", "tb/pie_tb.sv"]
timescale = "1ns/1fs"
plusargs = ["+test=sweep_stall", "+test=release_order", "+test=tap_reset_replay", "+test=tod_load_traffic",
            "+test=offset_limit", "+test=stall_recovery", "+test=catch_up",
            "+test=late_boundary", "+test=tap_clock_stop", "+test=late_window"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# Port drive and load, and the port budgets in scan shift, as the specification sets them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops are swapped in and stitched at placement, and the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched at placement; functional mode holds scan_en at 0"

# Ports that the interface specification fixes or leaves unread
[[allow]]
what = "constant_output"
names = ["rec_tkeep[0]", "rec_tkeep[1]", "rec_tkeep[2]", "rec_tkeep[3]", "rec_tkeep[4]",
         "rec_tkeep[5]", "rec_tkeep[6]", "rec_tkeep[7]", "rec_tkeep[8]", "rec_tkeep[9]",
         "rec_tkeep[10]", "rec_tkeep[11]", "rec_tkeep[12]", "rec_tkeep[13]", "rec_tkeep[14]",
         "rec_tkeep[15]"]
reason = "a beat always carries its first record, so rec_tkeep[15:0] is all ones (interface specification, section Record stream)"

[[allow]]
what = "unread_input"
names = ["tap*_desc[80]", "tap*_desc[81]", "tap*_desc[82]", "tap*_desc[83]", "tap*_desc[84]",
         "tap*_desc[85]", "tap*_desc[86]", "tap*_desc[87]", "tap*_desc[88]", "tap*_desc[89]",
         "tap*_desc[90]", "tap*_desc[91]", "tap*_desc[92]", "tap*_desc[93]", "tap*_desc[94]",
         "tap*_desc[95]"]
reason = "the descriptor's opcode and reserved bits, which the join does not use (interface specification, section Tap descriptors)"

# Crossings
# The scan_out pins carry the last flop of each chain, which only the tester reads in
# shift, so a chain that ends in a tap or the management domain is no functional crossing.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "chain ends, read by the tester in shift only"

[[crossing]]
scheme = "synchroniser"
from = ["tap_slice[*].u_buffer.write_gray[*]_reg", "tap_slice[*].u_buffer.read_gray[*]_reg",
        "tap_slice[*].u_buffer.drop_gray_at_tap[*]_reg", "tap_slice[*].u_buffer.drop_count[*]_reg",
        "tap_slice[*].u_buffer.core_request_reg", "tap_slice[*].u_buffer.tap_request_reg",
        "tap_slice[*].u_buffer.tap_request_sync.q_reg", "tap_slice[*].u_buffer.core_request_sync.q_reg",
        "u_time_of_day.tod_gray[*]_reg", "u_regs.mgmt_request_reg", "u_regs.core_acknowledge_reg",
        "u_regs.enable_reg"]
reason = "Gray pointers, drop counts and time of day, the request and acknowledge levels of the elastic buffers and the register port, and the static enable, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_write_reg", "u_regs.held_address[*]_reg", "u_regs.held_data[*]_reg",
        "u_regs.core_read_data[*]_reg"]
reason = "register port words, held while the request is up and taken only once the synchronized request or acknowledge is seen"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tap*_rst_n", "mgmt_rst_n"]
reason = "each reset pin into its domain's reset synchronizer"

# Bump feed points for IR drop: every M8 and M9 strap crossing of a rail under a 16 um
# bump pad, with each rail's bumps 50 um apart; written by flow/ir_drop.tcl
[power]
sources.VDD = [
  ["M9", 6.660, 36.660],
  ["M9", 6.660, 30.660],
  ["M9", 6.660, 90.660],
  ["M9", 6.660, 84.660],
  ["M9", 6.660, 78.660],
  ["M9", 6.660, 138.660],
  ["M9", 6.660, 132.660],
  ["M9", 6.660, 126.660],
  ["M9", 6.660, 186.660],
  ["M9", 6.660, 180.660],
  ["M9", 60.660, 36.660],
  ["M9", 60.660, 30.660],
  ["M9", 54.660, 36.660],
  ["M9", 54.660, 30.660],
  ["M9", 48.660, 36.660],
  ["M9", 48.660, 30.660],
  ["M9", 60.660, 90.660],
  ["M9", 60.660, 84.660],
  ["M9", 60.660, 78.660],
  ["M9", 54.660, 90.660],
  ["M9", 54.660, 84.660],
  ["M9", 54.660, 78.660],
  ["M9", 48.660, 90.660],
  ["M9", 48.660, 84.660],
  ["M9", 48.660, 78.660],
  ["M9", 60.660, 138.660],
  ["M9", 60.660, 132.660],
  ["M9", 60.660, 126.660],
  ["M9", 54.660, 138.660],
  ["M9", 54.660, 132.660],
  ["M9", 54.660, 126.660],
  ["M9", 48.660, 138.660],
  ["M9", 48.660, 132.660],
  ["M9", 48.660, 126.660],
  ["M9", 60.660, 186.660],
  ["M9", 60.660, 180.660],
  ["M9", 54.660, 186.660],
  ["M9", 54.660, 180.660],
  ["M9", 48.660, 186.660],
  ["M9", 48.660, 180.660],
  ["M9", 108.660, 36.660],
  ["M9", 108.660, 30.660],
  ["M9", 102.660, 36.660],
  ["M9", 102.660, 30.660],
  ["M9", 96.660, 36.660],
  ["M9", 96.660, 30.660],
  ["M9", 108.660, 90.660],
  ["M9", 108.660, 84.660],
  ["M9", 108.660, 78.660],
  ["M9", 102.660, 90.660],
  ["M9", 102.660, 84.660],
  ["M9", 102.660, 78.660],
  ["M9", 96.660, 90.660],
  ["M9", 96.660, 84.660],
  ["M9", 96.660, 78.660],
  ["M9", 108.660, 138.660],
  ["M9", 108.660, 132.660],
  ["M9", 108.660, 126.660],
  ["M9", 102.660, 138.660],
  ["M9", 102.660, 132.660],
  ["M9", 102.660, 126.660],
  ["M9", 96.660, 138.660],
  ["M9", 96.660, 132.660],
  ["M9", 96.660, 126.660],
  ["M9", 108.660, 186.660],
  ["M9", 108.660, 180.660],
  ["M9", 102.660, 186.660],
  ["M9", 102.660, 180.660],
  ["M9", 96.660, 186.660],
  ["M9", 96.660, 180.660],
  ["M9", 156.660, 36.660],
  ["M9", 156.660, 30.660],
  ["M9", 150.660, 36.660],
  ["M9", 150.660, 30.660],
  ["M9", 156.660, 90.660],
  ["M9", 156.660, 84.660],
  ["M9", 156.660, 78.660],
  ["M9", 150.660, 90.660],
  ["M9", 150.660, 84.660],
  ["M9", 150.660, 78.660],
  ["M9", 156.660, 138.660],
  ["M9", 156.660, 132.660],
  ["M9", 156.660, 126.660],
  ["M9", 150.660, 138.660],
  ["M9", 150.660, 132.660],
  ["M9", 150.660, 126.660],
  ["M9", 156.660, 186.660],
  ["M9", 156.660, 180.660],
  ["M9", 150.660, 186.660],
  ["M9", 150.660, 180.660],
  ["M9", 210.660, 36.660],
  ["M9", 210.660, 30.660],
  ["M9", 204.660, 36.660],
  ["M9", 204.660, 30.660],
  ["M9", 198.660, 36.660],
  ["M9", 198.660, 30.660],
  ["M9", 210.660, 90.660],
  ["M9", 210.660, 84.660],
  ["M9", 210.660, 78.660],
  ["M9", 204.660, 90.660],
  ["M9", 204.660, 84.660],
  ["M9", 204.660, 78.660],
  ["M9", 198.660, 90.660],
  ["M9", 198.660, 84.660],
  ["M9", 198.660, 78.660],
  ["M9", 210.660, 138.660],
  ["M9", 210.660, 132.660],
  ["M9", 210.660, 126.660],
  ["M9", 204.660, 138.660],
  ["M9", 204.660, 132.660],
  ["M9", 204.660, 126.660],
  ["M9", 198.660, 138.660],
  ["M9", 198.660, 132.660],
  ["M9", 198.660, 126.660],
  ["M9", 210.660, 186.660],
  ["M9", 210.660, 180.660],
  ["M9", 204.660, 186.660],
  ["M9", 204.660, 180.660],
  ["M9", 198.660, 186.660],
  ["M9", 198.660, 180.660],
  ["M9", 258.660, 36.660],
  ["M9", 258.660, 30.660],
  ["M9", 252.660, 36.660],
  ["M9", 252.660, 30.660],
  ["M9", 246.660, 36.660],
  ["M9", 246.660, 30.660],
  ["M9", 258.660, 90.660],
  ["M9", 258.660, 84.660],
  ["M9", 258.660, 78.660],
  ["M9", 252.660, 90.660],
  ["M9", 252.660, 84.660],
  ["M9", 252.660, 78.660],
  ["M9", 246.660, 90.660],
  ["M9", 246.660, 84.660],
  ["M9", 246.660, 78.660],
  ["M9", 258.660, 138.660],
  ["M9", 258.660, 132.660],
  ["M9", 258.660, 126.660],
  ["M9", 252.660, 138.660],
  ["M9", 252.660, 132.660],
  ["M9", 252.660, 126.660],
  ["M9", 246.660, 138.660],
  ["M9", 246.660, 132.660],
  ["M9", 246.660, 126.660],
  ["M9", 258.660, 186.660],
  ["M9", 258.660, 180.660],
  ["M9", 252.660, 186.660],
  ["M9", 252.660, 180.660],
  ["M9", 246.660, 186.660],
  ["M9", 246.660, 180.660]
]
sources.VSS = [
  ["M9", 33.660, 39.660],
  ["M9", 33.660, 33.660],
  ["M9", 33.660, 27.660],
  ["M9", 27.660, 39.660],
  ["M9", 27.660, 33.660],
  ["M9", 27.660, 27.660],
  ["M9", 21.660, 39.660],
  ["M9", 21.660, 33.660],
  ["M9", 21.660, 27.660],
  ["M9", 33.660, 87.660],
  ["M9", 33.660, 81.660],
  ["M9", 27.660, 87.660],
  ["M9", 27.660, 81.660],
  ["M9", 21.660, 87.660],
  ["M9", 21.660, 81.660],
  ["M9", 33.660, 141.660],
  ["M9", 33.660, 135.660],
  ["M9", 33.660, 129.660],
  ["M9", 27.660, 141.660],
  ["M9", 27.660, 135.660],
  ["M9", 27.660, 129.660],
  ["M9", 21.660, 141.660],
  ["M9", 21.660, 135.660],
  ["M9", 21.660, 129.660],
  ["M9", 33.660, 189.660],
  ["M9", 33.660, 183.660],
  ["M9", 33.660, 177.660],
  ["M9", 27.660, 189.660],
  ["M9", 27.660, 183.660],
  ["M9", 27.660, 177.660],
  ["M9", 21.660, 189.660],
  ["M9", 21.660, 183.660],
  ["M9", 21.660, 177.660],
  ["M9", 81.660, 39.660],
  ["M9", 81.660, 33.660],
  ["M9", 81.660, 27.660],
  ["M9", 75.660, 39.660],
  ["M9", 75.660, 33.660],
  ["M9", 75.660, 27.660],
  ["M9", 81.660, 87.660],
  ["M9", 81.660, 81.660],
  ["M9", 75.660, 87.660],
  ["M9", 75.660, 81.660],
  ["M9", 81.660, 141.660],
  ["M9", 81.660, 135.660],
  ["M9", 81.660, 129.660],
  ["M9", 75.660, 141.660],
  ["M9", 75.660, 135.660],
  ["M9", 75.660, 129.660],
  ["M9", 81.660, 189.660],
  ["M9", 81.660, 183.660],
  ["M9", 81.660, 177.660],
  ["M9", 75.660, 189.660],
  ["M9", 75.660, 183.660],
  ["M9", 75.660, 177.660],
  ["M9", 135.660, 39.660],
  ["M9", 135.660, 33.660],
  ["M9", 135.660, 27.660],
  ["M9", 129.660, 39.660],
  ["M9", 129.660, 33.660],
  ["M9", 129.660, 27.660],
  ["M9", 123.660, 39.660],
  ["M9", 123.660, 33.660],
  ["M9", 123.660, 27.660],
  ["M9", 135.660, 87.660],
  ["M9", 135.660, 81.660],
  ["M9", 129.660, 87.660],
  ["M9", 129.660, 81.660],
  ["M9", 123.660, 87.660],
  ["M9", 123.660, 81.660],
  ["M9", 135.660, 141.660],
  ["M9", 135.660, 135.660],
  ["M9", 135.660, 129.660],
  ["M9", 129.660, 141.660],
  ["M9", 129.660, 135.660],
  ["M9", 129.660, 129.660],
  ["M9", 123.660, 141.660],
  ["M9", 123.660, 135.660],
  ["M9", 123.660, 129.660],
  ["M9", 135.660, 189.660],
  ["M9", 135.660, 183.660],
  ["M9", 135.660, 177.660],
  ["M9", 129.660, 189.660],
  ["M9", 129.660, 183.660],
  ["M9", 129.660, 177.660],
  ["M9", 123.660, 189.660],
  ["M9", 123.660, 183.660],
  ["M9", 123.660, 177.660],
  ["M9", 183.660, 39.660],
  ["M9", 183.660, 33.660],
  ["M9", 183.660, 27.660],
  ["M9", 177.660, 39.660],
  ["M9", 177.660, 33.660],
  ["M9", 177.660, 27.660],
  ["M9", 171.660, 39.660],
  ["M9", 171.660, 33.660],
  ["M9", 171.660, 27.660],
  ["M9", 183.660, 87.660],
  ["M9", 183.660, 81.660],
  ["M9", 177.660, 87.660],
  ["M9", 177.660, 81.660],
  ["M9", 171.660, 87.660],
  ["M9", 171.660, 81.660],
  ["M9", 183.660, 141.660],
  ["M9", 183.660, 135.660],
  ["M9", 183.660, 129.660],
  ["M9", 177.660, 141.660],
  ["M9", 177.660, 135.660],
  ["M9", 177.660, 129.660],
  ["M9", 171.660, 141.660],
  ["M9", 171.660, 135.660],
  ["M9", 171.660, 129.660],
  ["M9", 183.660, 189.660],
  ["M9", 183.660, 183.660],
  ["M9", 183.660, 177.660],
  ["M9", 177.660, 189.660],
  ["M9", 177.660, 183.660],
  ["M9", 177.660, 177.660],
  ["M9", 171.660, 189.660],
  ["M9", 171.660, 183.660],
  ["M9", 171.660, 177.660],
  ["M9", 231.660, 39.660],
  ["M9", 231.660, 33.660],
  ["M9", 231.660, 27.660],
  ["M9", 225.660, 39.660],
  ["M9", 225.660, 33.660],
  ["M9", 225.660, 27.660],
  ["M9", 231.660, 87.660],
  ["M9", 231.660, 81.660],
  ["M9", 225.660, 87.660],
  ["M9", 225.660, 81.660],
  ["M9", 231.660, 141.660],
  ["M9", 231.660, 135.660],
  ["M9", 231.660, 129.660],
  ["M9", 225.660, 141.660],
  ["M9", 225.660, 135.660],
  ["M9", 225.660, 129.660],
  ["M9", 231.660, 189.660],
  ["M9", 231.660, 183.660],
  ["M9", 231.660, 177.660],
  ["M9", 225.660, 189.660],
  ["M9", 225.660, 183.660],
  ["M9", 225.660, 177.660],
  ["M9", 279.660, 39.660],
  ["M9", 279.660, 33.660],
  ["M9", 279.660, 27.660],
  ["M9", 273.660, 39.660],
  ["M9", 273.660, 33.660],
  ["M9", 273.660, 27.660],
  ["M9", 279.660, 87.660],
  ["M9", 279.660, 81.660],
  ["M9", 273.660, 87.660],
  ["M9", 273.660, 81.660],
  ["M9", 279.660, 141.660],
  ["M9", 279.660, 135.660],
  ["M9", 279.660, 129.660],
  ["M9", 273.660, 141.660],
  ["M9", 273.660, 135.660],
  ["M9", 273.660, 129.660],
  ["M9", 279.660, 189.660],
  ["M9", 279.660, 183.660],
  ["M9", 279.660, 177.660],
  ["M9", 273.660, 189.660],
  ["M9", 273.660, 183.660],
  ["M9", 273.660, 177.660]
]
