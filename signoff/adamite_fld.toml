include = "signoff/adamite_fld.limits.toml"
design = "design.json"

# Build folder, which a run on a copy of the flow's results can override with -D build=FOLDER
[vars]
build = "build/adamite_fld"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/adamite_fld_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adamite_fld_shift.sdc"]

# Macros, with typical views only
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# Directed bench beside design.json's: two hits of one session in consecutive cycles, with the bank read in
# every cycle, queue each key once
[[extra_bench]]
top = "refresh_queue_tb"
files = ["model/ref/fld_ref_pkg.sv", "tb/fld_tb_pkg.sv", "tb/refresh_queue_tb.sv"]
plusargs = ["+test=refresh_queue"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every functional flop for its scan twin and stitches the chains after global placement, so the RTL's scan ports are rewired"

# Reserved request flags
[[allow]]
what = "unread_input"
names = ["req_data[3]", "req_data[6]", "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[11]",
  "req_data[12]", "req_data[13]", "req_data[14]", "req_data[15]"]
reason = "flags bits 3 and 6 to 15 are reserved in the interface specification and ignored by the block"

# Crossings
# Synthesis merges the top bit of each Gray pointer with the equal top bit of its binary count, so that bit
# leaves the count register.
[[crossing]]
scheme = "synchroniser"
from = ["u_credit_fifo.write_gray_q", "u_credit_fifo.read_gray_q", "u_credit_fifo.write_count_q[3]",
  "u_credit_fifo.read_count_q[3]"]
reason = "credit FIFO pointers, Gray-coded, each through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_credit_fifo.entry_q"]
reason = "credit FIFO words, read on core_clk only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.acknowledge_q", "u_maint.init_active_q", "core_rst_n"]
reason = "reset handshake: the core reset request and the initialization state into fab_clk, the fabric acknowledge into core_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
reason = "both resets assert asynchronously and are released through reset synchronizers in each clock they reach"

# Bump feed points on the M9 straps, as the power grid stage lists them in build/adamite_fld/3_pdn_sources.toml:
# each rail's bumps 50 um apart with 16 um pads, the VSS bumps half a pitch from the VDD bumps in x and y, and a
# point wherever a strap of the rail runs under a pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.309, 9.700], ["M9", 12.452, 9.700], ["M9", 19.595, 9.700], ["M9", 55.310, 9.700],
  ["M9", 62.453, 9.700], ["M9", 69.596, 9.700], ["M9", 105.311, 9.700], ["M9", 112.454, 9.700],
  ["M9", 119.597, 9.700], ["M9", 5.309, 59.700], ["M9", 12.452, 59.700], ["M9", 19.595, 59.700],
  ["M9", 55.310, 59.700], ["M9", 62.453, 59.700], ["M9", 69.596, 59.700], ["M9", 105.311, 59.700],
  ["M9", 112.454, 59.700], ["M9", 119.597, 59.700], ["M9", 5.309, 109.700], ["M9", 12.452, 109.700],
  ["M9", 19.595, 109.700], ["M9", 55.310, 109.700], ["M9", 62.453, 109.700], ["M9", 69.596, 109.700],
  ["M9", 105.311, 109.700], ["M9", 112.454, 109.700], ["M9", 119.597, 109.700], ["M9", 5.309, 159.700],
  ["M9", 12.452, 159.700], ["M9", 19.595, 159.700], ["M9", 55.310, 159.700], ["M9", 62.453, 159.700],
  ["M9", 69.596, 159.700], ["M9", 105.311, 159.700], ["M9", 112.454, 159.700], ["M9", 119.597, 159.700],
]
sources.VSS = [
  ["M9", 30.309, 34.700], ["M9", 37.452, 34.700], ["M9", 44.595, 34.700], ["M9", 80.310, 34.700],
  ["M9", 87.453, 34.700], ["M9", 94.596, 34.700], ["M9", 130.311, 34.700], ["M9", 137.454, 34.700],
  ["M9", 144.597, 34.700], ["M9", 30.309, 84.700], ["M9", 37.452, 84.700], ["M9", 44.595, 84.700],
  ["M9", 80.310, 84.700], ["M9", 87.453, 84.700], ["M9", 94.596, 84.700], ["M9", 130.311, 84.700],
  ["M9", 137.454, 84.700], ["M9", 144.597, 84.700], ["M9", 30.309, 134.700], ["M9", 37.452, 134.700],
  ["M9", 44.595, 134.700], ["M9", 80.310, 134.700], ["M9", 87.453, 134.700], ["M9", 94.596, 134.700],
  ["M9", 130.311, 134.700], ["M9", 137.454, 134.700], ["M9", 144.597, 134.700], ["M9", 30.309, 184.700],
  ["M9", 37.452, 184.700], ["M9", 44.595, 184.700], ["M9", 80.310, 184.700], ["M9", 87.453, 184.700],
  ["M9", 94.596, 184.700], ["M9", 130.311, 184.700], ["M9", 137.454, 184.700], ["M9", 144.597, 184.700],
]

# Release 1.1 recovery goals, against release 1.0's 10,731.5 um2 of cells, 34.3 mW in the standard cells and
# 72,202 placed cells (route-12)
[[goal]]
figure = "cell_area_um2"
max = 10100

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 31.5

[[goal]]
figure = "placed_cells"
max = 69500
