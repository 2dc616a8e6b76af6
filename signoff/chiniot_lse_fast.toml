include = "signoff/chiniot_lse_fast.limits.toml"
design = "design.json"

# Layout folder, another with -D layout=FOLDER while working
[vars]
layout = "build/chiniot_lse/layout"

[files]
synth = "build/chiniot_lse/synth/chiniot_lse.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiniot_lse.sdc"]
vars = { LSE_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/chiniot_lse.sdc"]
vars = { LSE_MODE = "shift" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.xreq", "u_regbank.xack"]
reason = "the four-phase request and acknowledge each cross through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.x_write", "u_regport.x_addr", "u_regport.x_wdata", "u_regbank.x_rdata"]
reason = "the handshake holds the access and the read data while the synchronized request or acknowledge enables their capture"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "latch"
names = ["u_scan_lockup"]
reason = "the scan lockup latch, open while clk is low, holds the last core-clock flop of chain 7 for the register-port flops behind it"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above 27, the top bit of BUDGET, so synthesis keeps no flop for these write data bits"

[power]
# Bump sites written by flow/bumps.py from the final DEF's M9 straps
sources.VDD = [
  ["M9", 3.660, 20.945], ["M9", 9.660, 20.945], ["M9", 51.660, 20.945], ["M9", 57.660, 20.945],
  ["M9", 99.660, 20.945], ["M9", 105.660, 20.945], ["M9", 111.660, 20.945], ["M9", 147.660, 20.945],
  ["M9", 153.660, 20.945], ["M9", 159.660, 20.945], ["M9", 201.660, 20.945], ["M9", 207.660, 20.945],
  ["M9", 249.660, 20.945], ["M9", 255.660, 20.945], ["M9", 261.660, 20.945], ["M9", 297.660, 20.945],
  ["M9", 303.660, 20.945], ["M9", 309.660, 20.945], ["M9", 351.660, 20.945], ["M9", 357.660, 20.945],
  ["M9", 399.660, 20.945], ["M9", 405.660, 20.945], ["M9", 411.660, 20.945], ["M9", 3.660, 27.945],
  ["M9", 9.660, 27.945], ["M9", 51.660, 27.945], ["M9", 57.660, 27.945], ["M9", 99.660, 27.945],
  ["M9", 105.660, 27.945], ["M9", 111.660, 27.945], ["M9", 147.660, 27.945], ["M9", 153.660, 27.945],
  ["M9", 159.660, 27.945], ["M9", 201.660, 27.945], ["M9", 207.660, 27.945], ["M9", 249.660, 27.945],
  ["M9", 255.660, 27.945], ["M9", 261.660, 27.945], ["M9", 297.660, 27.945], ["M9", 303.660, 27.945],
  ["M9", 309.660, 27.945], ["M9", 351.660, 27.945], ["M9", 357.660, 27.945], ["M9", 399.660, 27.945],
  ["M9", 405.660, 27.945], ["M9", 411.660, 27.945], ["M9", 3.660, 34.945], ["M9", 9.660, 34.945],
  ["M9", 51.660, 34.945], ["M9", 57.660, 34.945], ["M9", 99.660, 34.945], ["M9", 105.660, 34.945],
  ["M9", 111.660, 34.945], ["M9", 147.660, 34.945], ["M9", 153.660, 34.945], ["M9", 159.660, 34.945],
  ["M9", 201.660, 34.945], ["M9", 207.660, 34.945], ["M9", 249.660, 34.945], ["M9", 255.660, 34.945],
  ["M9", 261.660, 34.945], ["M9", 297.660, 34.945], ["M9", 303.660, 34.945], ["M9", 309.660, 34.945],
  ["M9", 351.660, 34.945], ["M9", 357.660, 34.945], ["M9", 399.660, 34.945], ["M9", 405.660, 34.945],
  ["M9", 411.660, 34.945], ["M9", 21.660, 76.835], ["M9", 27.660, 76.835], ["M9", 33.660, 76.835],
  ["M9", 75.660, 76.835], ["M9", 81.660, 76.835], ["M9", 123.660, 76.835], ["M9", 129.660, 76.835],
  ["M9", 135.660, 76.835], ["M9", 171.660, 76.835], ["M9", 177.660, 76.835], ["M9", 183.660, 76.835],
  ["M9", 225.660, 76.835], ["M9", 231.660, 76.835], ["M9", 273.660, 76.835], ["M9", 279.660, 76.835],
  ["M9", 285.660, 76.835], ["M9", 321.660, 76.835], ["M9", 327.660, 76.835], ["M9", 333.660, 76.835],
  ["M9", 375.660, 76.835], ["M9", 381.660, 76.835], ["M9", 423.660, 76.835], ["M9", 429.660, 76.835],
  ["M9", 21.660, 83.835], ["M9", 27.660, 83.835], ["M9", 33.660, 83.835], ["M9", 75.660, 83.835],
  ["M9", 81.660, 83.835], ["M9", 123.660, 83.835], ["M9", 129.660, 83.835], ["M9", 135.660, 83.835],
  ["M9", 171.660, 83.835], ["M9", 177.660, 83.835], ["M9", 183.660, 83.835], ["M9", 225.660, 83.835],
  ["M9", 231.660, 83.835], ["M9", 273.660, 83.835], ["M9", 279.660, 83.835], ["M9", 285.660, 83.835],
  ["M9", 321.660, 83.835], ["M9", 327.660, 83.835], ["M9", 333.660, 83.835], ["M9", 375.660, 83.835],
  ["M9", 381.660, 83.835], ["M9", 423.660, 83.835], ["M9", 429.660, 83.835], ["M9", 21.660, 90.835],
  ["M9", 27.660, 90.835], ["M9", 33.660, 90.835], ["M9", 75.660, 90.835], ["M9", 81.660, 90.835],
  ["M9", 123.660, 90.835], ["M9", 129.660, 90.835], ["M9", 135.660, 90.835], ["M9", 171.660, 90.835],
  ["M9", 177.660, 90.835], ["M9", 183.660, 90.835], ["M9", 225.660, 90.835], ["M9", 231.660, 90.835],
  ["M9", 273.660, 90.835], ["M9", 279.660, 90.835], ["M9", 285.660, 90.835], ["M9", 321.660, 90.835],
  ["M9", 327.660, 90.835], ["M9", 333.660, 90.835], ["M9", 375.660, 90.835], ["M9", 381.660, 90.835],
  ["M9", 423.660, 90.835], ["M9", 429.660, 90.835],
]
sources.VSS = [
  ["M9", 24.660, 20.945], ["M9", 30.660, 20.945], ["M9", 36.660, 20.945], ["M9", 72.660, 20.945],
  ["M9", 78.660, 20.945], ["M9", 84.660, 20.945], ["M9", 126.660, 20.945], ["M9", 132.660, 20.945],
  ["M9", 174.660, 20.945], ["M9", 180.660, 20.945], ["M9", 186.660, 20.945], ["M9", 222.660, 20.945],
  ["M9", 228.660, 20.945], ["M9", 234.660, 20.945], ["M9", 276.660, 20.945], ["M9", 282.660, 20.945],
  ["M9", 324.660, 20.945], ["M9", 330.660, 20.945], ["M9", 336.660, 20.945], ["M9", 372.660, 20.945],
  ["M9", 378.660, 20.945], ["M9", 384.660, 20.945], ["M9", 426.660, 20.945], ["M9", 24.660, 27.945],
  ["M9", 30.660, 27.945], ["M9", 36.660, 27.945], ["M9", 72.660, 27.945], ["M9", 78.660, 27.945],
  ["M9", 84.660, 27.945], ["M9", 126.660, 27.945], ["M9", 132.660, 27.945], ["M9", 174.660, 27.945],
  ["M9", 180.660, 27.945], ["M9", 186.660, 27.945], ["M9", 222.660, 27.945], ["M9", 228.660, 27.945],
  ["M9", 234.660, 27.945], ["M9", 276.660, 27.945], ["M9", 282.660, 27.945], ["M9", 324.660, 27.945],
  ["M9", 330.660, 27.945], ["M9", 336.660, 27.945], ["M9", 372.660, 27.945], ["M9", 378.660, 27.945],
  ["M9", 384.660, 27.945], ["M9", 426.660, 27.945], ["M9", 24.660, 34.945], ["M9", 30.660, 34.945],
  ["M9", 36.660, 34.945], ["M9", 72.660, 34.945], ["M9", 78.660, 34.945], ["M9", 84.660, 34.945],
  ["M9", 126.660, 34.945], ["M9", 132.660, 34.945], ["M9", 174.660, 34.945], ["M9", 180.660, 34.945],
  ["M9", 186.660, 34.945], ["M9", 222.660, 34.945], ["M9", 228.660, 34.945], ["M9", 234.660, 34.945],
  ["M9", 276.660, 34.945], ["M9", 282.660, 34.945], ["M9", 324.660, 34.945], ["M9", 330.660, 34.945],
  ["M9", 336.660, 34.945], ["M9", 372.660, 34.945], ["M9", 378.660, 34.945], ["M9", 384.660, 34.945],
  ["M9", 426.660, 34.945], ["M9", 6.660, 76.835], ["M9", 48.660, 76.835], ["M9", 54.660, 76.835],
  ["M9", 60.660, 76.835], ["M9", 96.660, 76.835], ["M9", 102.660, 76.835], ["M9", 108.660, 76.835],
  ["M9", 150.660, 76.835], ["M9", 156.660, 76.835], ["M9", 198.660, 76.835], ["M9", 204.660, 76.835],
  ["M9", 210.660, 76.835], ["M9", 246.660, 76.835], ["M9", 252.660, 76.835], ["M9", 258.660, 76.835],
  ["M9", 300.660, 76.835], ["M9", 306.660, 76.835], ["M9", 348.660, 76.835], ["M9", 354.660, 76.835],
  ["M9", 360.660, 76.835], ["M9", 396.660, 76.835], ["M9", 402.660, 76.835], ["M9", 408.660, 76.835],
  ["M9", 6.660, 83.835], ["M9", 48.660, 83.835], ["M9", 54.660, 83.835], ["M9", 60.660, 83.835],
  ["M9", 96.660, 83.835], ["M9", 102.660, 83.835], ["M9", 108.660, 83.835], ["M9", 150.660, 83.835],
  ["M9", 156.660, 83.835], ["M9", 198.660, 83.835], ["M9", 204.660, 83.835], ["M9", 210.660, 83.835],
  ["M9", 246.660, 83.835], ["M9", 252.660, 83.835], ["M9", 258.660, 83.835], ["M9", 300.660, 83.835],
  ["M9", 306.660, 83.835], ["M9", 348.660, 83.835], ["M9", 354.660, 83.835], ["M9", 360.660, 83.835],
  ["M9", 396.660, 83.835], ["M9", 402.660, 83.835], ["M9", 408.660, 83.835], ["M9", 6.660, 90.835],
  ["M9", 48.660, 90.835], ["M9", 54.660, 90.835], ["M9", 60.660, 90.835], ["M9", 96.660, 90.835],
  ["M9", 102.660, 90.835], ["M9", 108.660, 90.835], ["M9", 150.660, 90.835], ["M9", 156.660, 90.835],
  ["M9", 198.660, 90.835], ["M9", 204.660, 90.835], ["M9", 210.660, 90.835], ["M9", 246.660, 90.835],
  ["M9", 252.660, 90.835], ["M9", 258.660, 90.835], ["M9", 300.660, 90.835], ["M9", 306.660, 90.835],
  ["M9", 348.660, 90.835], ["M9", 354.660, 90.835], ["M9", 360.660, 90.835], ["M9", 396.660, 90.835],
  ["M9", 402.660, 90.835], ["M9", 408.660, 90.835],
]
