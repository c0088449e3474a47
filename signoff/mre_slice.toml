include = "signoff/mre_slice.limits.toml"
design = "designs/mre_slice.json"

# the timing audit of the routed slice ran past its default time-out
patience = 4

[files]
synth = "build/mre_slice/synth/mre_slice.v"
def = "build/mre_slice/final/mre_slice.def"
gds = "build/mre_slice/final/mre_slice.gds"

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name = "ram_1r1w_64x256"
lef = "views/ram_1r1w_64x256.lef"
lib = { slow = "views/ram_1r1w_64x256.lib", typical = "views/ram_1r1w_64x256.lib", fast = "views/ram_1r1w_64x256.lib" }
model = ["views/ram_1r1w_64x256.sv"]

# the top's banks, for the bench, which runs the whole design
[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mre_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_slice.shift.sdc"]

# south links: the top's 275 ps plus its port buffer and straight wire
[[timing.port]]
name = ["hdr_*", "cp_*"]
modes = ["func"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

# north links, registered on both sides: 40% of the period each side
[[timing.port]]
name = ["vtep_*", "seg_*", "tbl_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.276]
output_ns = [0.0, 0.276]

# shift mode keeps the south budgets and gives the north links 40% of 10 ns
[[timing.port]]
name = ["hdr_*", "cp_*"]
modes = ["shift"]
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

[[timing.port]]
name = ["vtep_*", "seg_*", "tbl_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = [
  "hdr_data[0]", "hdr_data[1]", "hdr_data[2]", "hdr_data[3]", "hdr_data[4]", "hdr_data[5]", "hdr_data[6]", "hdr_data[7]", "hdr_data[8]", "hdr_data[9]",
  "hdr_data[10]", "hdr_data[11]", "hdr_data[12]", "hdr_data[13]", "hdr_data[14]", "hdr_data[15]", "hdr_data[16]", "hdr_data[17]", "hdr_data[18]", "hdr_data[19]",
  "hdr_data[20]", "hdr_data[21]", "hdr_data[22]", "hdr_data[23]", "hdr_data[24]", "hdr_data[25]", "hdr_data[26]", "hdr_data[27]", "hdr_data[28]", "hdr_data[29]",
  "hdr_data[30]", "hdr_data[31]", "hdr_data[32]", "hdr_data[33]", "hdr_data[34]", "hdr_data[35]", "hdr_data[36]", "hdr_data[37]", "hdr_data[38]", "hdr_data[39]",
  "hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]", "hdr_data[48]", "hdr_data[49]",
  "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]", "hdr_data[54]", "hdr_data[55]", "hdr_data[56]", "hdr_data[57]", "hdr_data[58]", "hdr_data[59]",
  "hdr_data[60]", "hdr_data[61]", "hdr_data[62]", "hdr_data[63]", "hdr_data[64]", "hdr_data[65]", "hdr_data[66]", "hdr_data[67]", "hdr_data[68]", "hdr_data[69]",
  "hdr_data[70]", "hdr_data[71]", "hdr_data[72]", "hdr_data[73]", "hdr_data[74]", "hdr_data[75]", "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]",
  "hdr_data[80]", "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]",
  "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]",
  "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]", "hdr_data[152]", "hdr_data[153]", "hdr_data[154]", "hdr_data[155]", "hdr_data[156]", "hdr_data[157]",
  "hdr_data[158]", "hdr_data[159]", "hdr_data[198]", "hdr_data[199]", "hdr_data[304]", "hdr_data[305]", "hdr_data[306]", "hdr_data[307]", "hdr_data[308]", "hdr_data[309]",
  "hdr_data[310]", "hdr_data[311]", "hdr_data[312]", "hdr_data[313]", "hdr_data[314]", "hdr_data[315]", "hdr_data[316]", "hdr_data[317]", "hdr_data[318]", "hdr_data[319]",
  "hdr_data[336]", "hdr_data[337]", "hdr_data[338]", "hdr_data[340]", "hdr_data[341]", "hdr_data[342]", "hdr_data[343]", "hdr_data[344]", "hdr_data[345]", "hdr_data[346]",
  "hdr_data[347]", "hdr_data[348]", "hdr_data[349]", "hdr_data[350]", "hdr_data[351]",
]
reason = "window bits that hold no checked field at any header offset the parser accepts: the outer MAC addresses (bytes 0 to 11) and unchecked bits of the VLAN tags and of the outer IPv4, UDP and VXLAN headers; the inner header is copied from byte 50 on"

[[allow]]
what = "unread_input"
names = [
  "hdr_meta[48]", "hdr_meta[49]", "hdr_meta[50]", "hdr_meta[51]", "hdr_meta[52]", "hdr_meta[53]", "hdr_meta[54]", "hdr_meta[55]", "hdr_meta[56]", "hdr_meta[57]",
  "hdr_meta[58]", "hdr_meta[59]", "hdr_meta[60]", "hdr_meta[61]", "hdr_meta[62]", "hdr_meta[63]", "hdr_meta[64]", "hdr_meta[65]", "hdr_meta[66]", "hdr_meta[67]",
  "hdr_meta[68]", "hdr_meta[69]", "hdr_meta[70]", "hdr_meta[71]", "hdr_meta[72]", "hdr_meta[73]", "hdr_meta[74]", "hdr_meta[75]", "hdr_meta[76]", "hdr_meta[77]",
  "hdr_meta[78]", "hdr_meta[79]", "hdr_meta[80]", "hdr_meta[81]", "hdr_meta[82]", "hdr_meta[83]", "hdr_meta[84]", "hdr_meta[85]", "hdr_meta[86]", "hdr_meta[87]",
  "hdr_meta[88]", "hdr_meta[89]", "hdr_meta[90]", "hdr_meta[91]", "hdr_meta[92]", "hdr_meta[93]", "hdr_meta[94]", "hdr_meta[95]", "hdr_meta[96]", "hdr_meta[97]",
  "hdr_meta[98]", "hdr_meta[99]", "hdr_meta[100]", "hdr_meta[101]", "hdr_meta[102]", "hdr_meta[103]", "hdr_meta[104]", "hdr_meta[105]", "hdr_meta[106]", "hdr_meta[107]",
  "hdr_meta[108]", "hdr_meta[109]", "hdr_meta[110]", "hdr_meta[111]", "hdr_meta[112]", "hdr_meta[113]", "hdr_meta[114]", "hdr_meta[115]", "hdr_meta[116]", "hdr_meta[117]",
  "hdr_meta[118]", "hdr_meta[119]", "hdr_meta[120]", "hdr_meta[121]", "hdr_meta[122]", "hdr_meta[123]", "hdr_meta[124]", "hdr_meta[125]", "hdr_meta[126]", "hdr_meta[127]",
]
reason = "only metadata bits 47:0 are carried to the copy descriptor; the rest of hdr_meta is reserved"

[[allow]]
what = "unread_input"
names = [
  "vtep_rsp_data[0]", "vtep_rsp_data[32]",
]
reason = "bit 0 of each 32-bit VTEP entry in the returned row is reserved and written 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after placement"

# the raw reset is asserted asynchronously and released through the slice's own synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n reaches only the two asynchronous-reset flops of u_reset_sync"

# fed only where the top's M7 straps land on the M6 pins, which scripts/slice_feed_points.py finds at the same slice coordinates in all four placements
[power]
sources.VDD = [
  ["M6", 8.100, 6.297], ["M6", 18.900, 6.297], ["M6", 29.700, 6.297], ["M6", 40.500, 6.297], ["M6", 51.300, 6.297], ["M6", 62.100, 6.297], ["M6", 72.900, 6.297], ["M6", 83.700, 6.297], ["M6", 94.500, 6.297], ["M6", 105.300, 6.297], ["M6", 116.100, 6.297], ["M6", 126.900, 6.297], ["M6", 137.700, 6.297],
  ["M6", 8.100, 11.697], ["M6", 18.900, 11.697], ["M6", 29.700, 11.697], ["M6", 40.500, 11.697], ["M6", 51.300, 11.697], ["M6", 62.100, 11.697], ["M6", 72.900, 11.697], ["M6", 83.700, 11.697], ["M6", 94.500, 11.697], ["M6", 105.300, 11.697], ["M6", 116.100, 11.697], ["M6", 126.900, 11.697], ["M6", 137.700, 11.697],
  ["M6", 8.100, 17.097], ["M6", 18.900, 17.097], ["M6", 29.700, 17.097], ["M6", 40.500, 17.097], ["M6", 51.300, 17.097], ["M6", 62.100, 17.097], ["M6", 72.900, 17.097], ["M6", 83.700, 17.097], ["M6", 94.500, 17.097], ["M6", 105.300, 17.097], ["M6", 116.100, 17.097], ["M6", 126.900, 17.097], ["M6", 137.700, 17.097],
  ["M6", 8.100, 22.497], ["M6", 18.900, 22.497], ["M6", 29.700, 22.497], ["M6", 40.500, 22.497], ["M6", 51.300, 22.497], ["M6", 62.100, 22.497], ["M6", 72.900, 22.497], ["M6", 83.700, 22.497], ["M6", 94.500, 22.497], ["M6", 105.300, 22.497], ["M6", 116.100, 22.497], ["M6", 126.900, 22.497], ["M6", 137.700, 22.497],
  ["M6", 8.100, 27.897], ["M6", 18.900, 27.897], ["M6", 29.700, 27.897], ["M6", 40.500, 27.897], ["M6", 51.300, 27.897], ["M6", 62.100, 27.897], ["M6", 72.900, 27.897], ["M6", 83.700, 27.897], ["M6", 94.500, 27.897], ["M6", 105.300, 27.897], ["M6", 116.100, 27.897], ["M6", 126.900, 27.897], ["M6", 137.700, 27.897],
  ["M6", 8.100, 33.297], ["M6", 18.900, 33.297], ["M6", 29.700, 33.297], ["M6", 40.500, 33.297], ["M6", 51.300, 33.297], ["M6", 62.100, 33.297], ["M6", 72.900, 33.297], ["M6", 83.700, 33.297], ["M6", 94.500, 33.297], ["M6", 105.300, 33.297], ["M6", 116.100, 33.297], ["M6", 126.900, 33.297], ["M6", 137.700, 33.297],
  ["M6", 8.100, 38.697], ["M6", 18.900, 38.697], ["M6", 29.700, 38.697], ["M6", 40.500, 38.697], ["M6", 51.300, 38.697], ["M6", 62.100, 38.697], ["M6", 72.900, 38.697], ["M6", 83.700, 38.697], ["M6", 94.500, 38.697], ["M6", 105.300, 38.697], ["M6", 116.100, 38.697], ["M6", 126.900, 38.697], ["M6", 137.700, 38.697],
  ["M6", 8.100, 44.097], ["M6", 18.900, 44.097], ["M6", 29.700, 44.097], ["M6", 40.500, 44.097], ["M6", 51.300, 44.097], ["M6", 62.100, 44.097], ["M6", 72.900, 44.097], ["M6", 83.700, 44.097], ["M6", 94.500, 44.097], ["M6", 105.300, 44.097], ["M6", 116.100, 44.097], ["M6", 126.900, 44.097], ["M6", 137.700, 44.097],
  ["M6", 8.100, 49.497], ["M6", 18.900, 49.497], ["M6", 29.700, 49.497], ["M6", 40.500, 49.497], ["M6", 51.300, 49.497], ["M6", 62.100, 49.497], ["M6", 72.900, 49.497], ["M6", 83.700, 49.497], ["M6", 94.500, 49.497], ["M6", 105.300, 49.497], ["M6", 116.100, 49.497], ["M6", 126.900, 49.497], ["M6", 137.700, 49.497],
  ["M6", 8.100, 54.897], ["M6", 18.900, 54.897], ["M6", 29.700, 54.897], ["M6", 40.500, 54.897], ["M6", 51.300, 54.897], ["M6", 62.100, 54.897], ["M6", 72.900, 54.897], ["M6", 83.700, 54.897], ["M6", 94.500, 54.897], ["M6", 105.300, 54.897], ["M6", 116.100, 54.897], ["M6", 126.900, 54.897], ["M6", 137.700, 54.897],
  ["M6", 8.100, 60.297], ["M6", 18.900, 60.297], ["M6", 29.700, 60.297], ["M6", 40.500, 60.297], ["M6", 51.300, 60.297], ["M6", 62.100, 60.297], ["M6", 72.900, 60.297], ["M6", 83.700, 60.297], ["M6", 94.500, 60.297], ["M6", 105.300, 60.297], ["M6", 116.100, 60.297], ["M6", 126.900, 60.297], ["M6", 137.700, 60.297],
  ["M6", 8.100, 65.697], ["M6", 18.900, 65.697], ["M6", 29.700, 65.697], ["M6", 40.500, 65.697], ["M6", 51.300, 65.697], ["M6", 62.100, 65.697], ["M6", 72.900, 65.697], ["M6", 83.700, 65.697], ["M6", 94.500, 65.697], ["M6", 105.300, 65.697], ["M6", 116.100, 65.697], ["M6", 126.900, 65.697], ["M6", 137.700, 65.697],
  ["M6", 8.100, 71.097], ["M6", 18.900, 71.097], ["M6", 29.700, 71.097], ["M6", 40.500, 71.097], ["M6", 51.300, 71.097], ["M6", 62.100, 71.097], ["M6", 72.900, 71.097], ["M6", 83.700, 71.097], ["M6", 94.500, 71.097], ["M6", 105.300, 71.097], ["M6", 116.100, 71.097], ["M6", 126.900, 71.097], ["M6", 137.700, 71.097],
  ["M6", 8.100, 76.497], ["M6", 18.900, 76.497], ["M6", 29.700, 76.497], ["M6", 40.500, 76.497], ["M6", 51.300, 76.497], ["M6", 62.100, 76.497], ["M6", 72.900, 76.497], ["M6", 83.700, 76.497], ["M6", 94.500, 76.497], ["M6", 105.300, 76.497], ["M6", 116.100, 76.497], ["M6", 126.900, 76.497], ["M6", 137.700, 76.497],
  ["M6", 8.100, 81.897], ["M6", 18.900, 81.897], ["M6", 29.700, 81.897], ["M6", 40.500, 81.897], ["M6", 51.300, 81.897], ["M6", 62.100, 81.897], ["M6", 72.900, 81.897], ["M6", 83.700, 81.897], ["M6", 94.500, 81.897], ["M6", 105.300, 81.897], ["M6", 116.100, 81.897], ["M6", 126.900, 81.897], ["M6", 137.700, 81.897],
  ["M6", 8.100, 87.297], ["M6", 18.900, 87.297], ["M6", 29.700, 87.297], ["M6", 40.500, 87.297], ["M6", 51.300, 87.297], ["M6", 62.100, 87.297], ["M6", 72.900, 87.297], ["M6", 83.700, 87.297], ["M6", 94.500, 87.297], ["M6", 105.300, 87.297], ["M6", 116.100, 87.297], ["M6", 126.900, 87.297], ["M6", 137.700, 87.297],
  ["M6", 8.100, 92.697], ["M6", 18.900, 92.697], ["M6", 29.700, 92.697], ["M6", 40.500, 92.697], ["M6", 51.300, 92.697], ["M6", 62.100, 92.697], ["M6", 72.900, 92.697], ["M6", 83.700, 92.697], ["M6", 94.500, 92.697], ["M6", 105.300, 92.697], ["M6", 116.100, 92.697], ["M6", 126.900, 92.697], ["M6", 137.700, 92.697],
  ["M6", 8.100, 98.097], ["M6", 18.900, 98.097], ["M6", 29.700, 98.097], ["M6", 40.500, 98.097], ["M6", 51.300, 98.097], ["M6", 62.100, 98.097], ["M6", 72.900, 98.097], ["M6", 83.700, 98.097], ["M6", 94.500, 98.097], ["M6", 105.300, 98.097], ["M6", 116.100, 98.097], ["M6", 126.900, 98.097], ["M6", 137.700, 98.097],
  ["M6", 8.100, 103.497], ["M6", 18.900, 103.497], ["M6", 29.700, 103.497], ["M6", 40.500, 103.497], ["M6", 51.300, 103.497], ["M6", 62.100, 103.497], ["M6", 72.900, 103.497], ["M6", 83.700, 103.497], ["M6", 94.500, 103.497], ["M6", 105.300, 103.497], ["M6", 116.100, 103.497], ["M6", 126.900, 103.497], ["M6", 137.700, 103.497],
  ["M6", 8.100, 108.897], ["M6", 18.900, 108.897], ["M6", 29.700, 108.897], ["M6", 40.500, 108.897], ["M6", 51.300, 108.897], ["M6", 62.100, 108.897], ["M6", 72.900, 108.897], ["M6", 83.700, 108.897], ["M6", 94.500, 108.897], ["M6", 105.300, 108.897], ["M6", 116.100, 108.897], ["M6", 126.900, 108.897], ["M6", 137.700, 108.897],
  ["M6", 8.100, 114.297], ["M6", 18.900, 114.297], ["M6", 29.700, 114.297], ["M6", 40.500, 114.297], ["M6", 51.300, 114.297], ["M6", 62.100, 114.297], ["M6", 72.900, 114.297], ["M6", 83.700, 114.297], ["M6", 94.500, 114.297], ["M6", 105.300, 114.297], ["M6", 116.100, 114.297], ["M6", 126.900, 114.297], ["M6", 137.700, 114.297],
  ["M6", 8.100, 119.697], ["M6", 18.900, 119.697], ["M6", 29.700, 119.697], ["M6", 40.500, 119.697], ["M6", 51.300, 119.697], ["M6", 62.100, 119.697], ["M6", 72.900, 119.697], ["M6", 83.700, 119.697], ["M6", 94.500, 119.697], ["M6", 105.300, 119.697], ["M6", 116.100, 119.697], ["M6", 126.900, 119.697], ["M6", 137.700, 119.697],
  ["M6", 8.100, 125.097], ["M6", 18.900, 125.097], ["M6", 29.700, 125.097], ["M6", 40.500, 125.097], ["M6", 51.300, 125.097], ["M6", 62.100, 125.097], ["M6", 72.900, 125.097], ["M6", 83.700, 125.097], ["M6", 94.500, 125.097], ["M6", 105.300, 125.097], ["M6", 116.100, 125.097], ["M6", 126.900, 125.097], ["M6", 137.700, 125.097],
  ["M6", 8.100, 130.497], ["M6", 18.900, 130.497], ["M6", 29.700, 130.497], ["M6", 40.500, 130.497], ["M6", 51.300, 130.497], ["M6", 62.100, 130.497], ["M6", 72.900, 130.497], ["M6", 83.700, 130.497], ["M6", 94.500, 130.497], ["M6", 105.300, 130.497], ["M6", 116.100, 130.497], ["M6", 126.900, 130.497], ["M6", 137.700, 130.497],
  ["M6", 8.100, 135.897], ["M6", 18.900, 135.897], ["M6", 29.700, 135.897], ["M6", 40.500, 135.897], ["M6", 51.300, 135.897], ["M6", 62.100, 135.897], ["M6", 72.900, 135.897], ["M6", 83.700, 135.897], ["M6", 94.500, 135.897], ["M6", 105.300, 135.897], ["M6", 116.100, 135.897], ["M6", 126.900, 135.897], ["M6", 137.700, 135.897],
  ["M6", 8.100, 141.297], ["M6", 18.900, 141.297], ["M6", 29.700, 141.297], ["M6", 40.500, 141.297], ["M6", 51.300, 141.297], ["M6", 62.100, 141.297], ["M6", 72.900, 141.297], ["M6", 83.700, 141.297], ["M6", 94.500, 141.297], ["M6", 105.300, 141.297], ["M6", 116.100, 141.297], ["M6", 126.900, 141.297], ["M6", 137.700, 141.297],
  ["M6", 8.100, 146.697], ["M6", 18.900, 146.697], ["M6", 29.700, 146.697], ["M6", 40.500, 146.697], ["M6", 51.300, 146.697], ["M6", 62.100, 146.697], ["M6", 72.900, 146.697], ["M6", 83.700, 146.697], ["M6", 94.500, 146.697], ["M6", 105.300, 146.697], ["M6", 116.100, 146.697], ["M6", 126.900, 146.697], ["M6", 137.700, 146.697],
  ["M6", 8.100, 152.097], ["M6", 18.900, 152.097], ["M6", 29.700, 152.097], ["M6", 40.500, 152.097], ["M6", 51.300, 152.097], ["M6", 62.100, 152.097], ["M6", 72.900, 152.097], ["M6", 83.700, 152.097], ["M6", 94.500, 152.097], ["M6", 105.300, 152.097], ["M6", 116.100, 152.097], ["M6", 126.900, 152.097], ["M6", 137.700, 152.097],
  ["M6", 8.100, 157.497], ["M6", 18.900, 157.497], ["M6", 29.700, 157.497], ["M6", 40.500, 157.497], ["M6", 51.300, 157.497], ["M6", 62.100, 157.497], ["M6", 72.900, 157.497], ["M6", 83.700, 157.497], ["M6", 94.500, 157.497], ["M6", 105.300, 157.497], ["M6", 116.100, 157.497], ["M6", 126.900, 157.497], ["M6", 137.700, 157.497],
  ["M6", 8.100, 162.897], ["M6", 18.900, 162.897], ["M6", 29.700, 162.897], ["M6", 40.500, 162.897], ["M6", 51.300, 162.897], ["M6", 62.100, 162.897], ["M6", 72.900, 162.897], ["M6", 83.700, 162.897], ["M6", 94.500, 162.897], ["M6", 105.300, 162.897], ["M6", 116.100, 162.897], ["M6", 126.900, 162.897], ["M6", 137.700, 162.897],
  ["M6", 8.100, 168.297], ["M6", 18.900, 168.297], ["M6", 29.700, 168.297], ["M6", 40.500, 168.297], ["M6", 51.300, 168.297], ["M6", 62.100, 168.297], ["M6", 72.900, 168.297], ["M6", 83.700, 168.297], ["M6", 94.500, 168.297], ["M6", 105.300, 168.297], ["M6", 116.100, 168.297], ["M6", 126.900, 168.297], ["M6", 137.700, 168.297],
  ["M6", 8.100, 173.697], ["M6", 18.900, 173.697], ["M6", 29.700, 173.697], ["M6", 40.500, 173.697], ["M6", 51.300, 173.697], ["M6", 62.100, 173.697], ["M6", 72.900, 173.697], ["M6", 83.700, 173.697], ["M6", 94.500, 173.697], ["M6", 105.300, 173.697], ["M6", 116.100, 173.697], ["M6", 126.900, 173.697], ["M6", 137.700, 173.697],
  ["M6", 8.100, 179.097], ["M6", 18.900, 179.097], ["M6", 29.700, 179.097], ["M6", 40.500, 179.097], ["M6", 51.300, 179.097], ["M6", 62.100, 179.097], ["M6", 72.900, 179.097], ["M6", 83.700, 179.097], ["M6", 94.500, 179.097], ["M6", 105.300, 179.097], ["M6", 116.100, 179.097], ["M6", 126.900, 179.097], ["M6", 137.700, 179.097],
  ["M6", 8.100, 184.497], ["M6", 18.900, 184.497], ["M6", 29.700, 184.497], ["M6", 40.500, 184.497], ["M6", 51.300, 184.497], ["M6", 62.100, 184.497], ["M6", 72.900, 184.497], ["M6", 83.700, 184.497], ["M6", 94.500, 184.497], ["M6", 105.300, 184.497], ["M6", 116.100, 184.497], ["M6", 126.900, 184.497], ["M6", 137.700, 184.497],
  ["M6", 8.100, 189.897], ["M6", 18.900, 189.897], ["M6", 29.700, 189.897], ["M6", 40.500, 189.897], ["M6", 51.300, 189.897], ["M6", 62.100, 189.897], ["M6", 72.900, 189.897], ["M6", 83.700, 189.897], ["M6", 94.500, 189.897], ["M6", 105.300, 189.897], ["M6", 116.100, 189.897], ["M6", 126.900, 189.897], ["M6", 137.700, 189.897],
  ["M6", 8.100, 195.297], ["M6", 18.900, 195.297], ["M6", 29.700, 195.297], ["M6", 40.500, 195.297], ["M6", 51.300, 195.297], ["M6", 62.100, 195.297], ["M6", 72.900, 195.297], ["M6", 83.700, 195.297], ["M6", 94.500, 195.297], ["M6", 105.300, 195.297], ["M6", 116.100, 195.297], ["M6", 126.900, 195.297], ["M6", 137.700, 195.297],
  ["M6", 8.100, 200.697], ["M6", 18.900, 200.697], ["M6", 29.700, 200.697], ["M6", 40.500, 200.697], ["M6", 51.300, 200.697], ["M6", 62.100, 200.697], ["M6", 72.900, 200.697], ["M6", 83.700, 200.697], ["M6", 94.500, 200.697], ["M6", 105.300, 200.697], ["M6", 116.100, 200.697], ["M6", 126.900, 200.697], ["M6", 137.700, 200.697],
  ["M6", 8.100, 206.097], ["M6", 18.900, 206.097], ["M6", 29.700, 206.097], ["M6", 40.500, 206.097], ["M6", 51.300, 206.097], ["M6", 62.100, 206.097], ["M6", 72.900, 206.097], ["M6", 83.700, 206.097], ["M6", 94.500, 206.097], ["M6", 105.300, 206.097], ["M6", 116.100, 206.097], ["M6", 126.900, 206.097], ["M6", 137.700, 206.097],
]
sources.VSS = [
  ["M6", 2.700, 5.913], ["M6", 13.500, 5.913], ["M6", 24.300, 5.913], ["M6", 35.100, 5.913], ["M6", 45.900, 5.913], ["M6", 56.700, 5.913], ["M6", 67.500, 5.913], ["M6", 78.300, 5.913], ["M6", 89.100, 5.913], ["M6", 99.900, 5.913], ["M6", 110.700, 5.913], ["M6", 121.500, 5.913], ["M6", 132.300, 5.913], ["M6", 143.100, 5.913],
  ["M6", 2.700, 11.313], ["M6", 13.500, 11.313], ["M6", 24.300, 11.313], ["M6", 35.100, 11.313], ["M6", 45.900, 11.313], ["M6", 56.700, 11.313], ["M6", 67.500, 11.313], ["M6", 78.300, 11.313], ["M6", 89.100, 11.313], ["M6", 99.900, 11.313], ["M6", 110.700, 11.313], ["M6", 121.500, 11.313], ["M6", 132.300, 11.313], ["M6", 143.100, 11.313],
  ["M6", 2.700, 16.713], ["M6", 13.500, 16.713], ["M6", 24.300, 16.713], ["M6", 35.100, 16.713], ["M6", 45.900, 16.713], ["M6", 56.700, 16.713], ["M6", 67.500, 16.713], ["M6", 78.300, 16.713], ["M6", 89.100, 16.713], ["M6", 99.900, 16.713], ["M6", 110.700, 16.713], ["M6", 121.500, 16.713], ["M6", 132.300, 16.713], ["M6", 143.100, 16.713],
  ["M6", 2.700, 22.113], ["M6", 13.500, 22.113], ["M6", 24.300, 22.113], ["M6", 35.100, 22.113], ["M6", 45.900, 22.113], ["M6", 56.700, 22.113], ["M6", 67.500, 22.113], ["M6", 78.300, 22.113], ["M6", 89.100, 22.113], ["M6", 99.900, 22.113], ["M6", 110.700, 22.113], ["M6", 121.500, 22.113], ["M6", 132.300, 22.113], ["M6", 143.100, 22.113],
  ["M6", 2.700, 27.513], ["M6", 13.500, 27.513], ["M6", 24.300, 27.513], ["M6", 35.100, 27.513], ["M6", 45.900, 27.513], ["M6", 56.700, 27.513], ["M6", 67.500, 27.513], ["M6", 78.300, 27.513], ["M6", 89.100, 27.513], ["M6", 99.900, 27.513], ["M6", 110.700, 27.513], ["M6", 121.500, 27.513], ["M6", 132.300, 27.513], ["M6", 143.100, 27.513],
  ["M6", 2.700, 32.913], ["M6", 13.500, 32.913], ["M6", 24.300, 32.913], ["M6", 35.100, 32.913], ["M6", 45.900, 32.913], ["M6", 56.700, 32.913], ["M6", 67.500, 32.913], ["M6", 78.300, 32.913], ["M6", 89.100, 32.913], ["M6", 99.900, 32.913], ["M6", 110.700, 32.913], ["M6", 121.500, 32.913], ["M6", 132.300, 32.913], ["M6", 143.100, 32.913],
  ["M6", 2.700, 38.313], ["M6", 13.500, 38.313], ["M6", 24.300, 38.313], ["M6", 35.100, 38.313], ["M6", 45.900, 38.313], ["M6", 56.700, 38.313], ["M6", 67.500, 38.313], ["M6", 78.300, 38.313], ["M6", 89.100, 38.313], ["M6", 99.900, 38.313], ["M6", 110.700, 38.313], ["M6", 121.500, 38.313], ["M6", 132.300, 38.313], ["M6", 143.100, 38.313],
  ["M6", 2.700, 43.713], ["M6", 13.500, 43.713], ["M6", 24.300, 43.713], ["M6", 35.100, 43.713], ["M6", 45.900, 43.713], ["M6", 56.700, 43.713], ["M6", 67.500, 43.713], ["M6", 78.300, 43.713], ["M6", 89.100, 43.713], ["M6", 99.900, 43.713], ["M6", 110.700, 43.713], ["M6", 121.500, 43.713], ["M6", 132.300, 43.713], ["M6", 143.100, 43.713],
  ["M6", 2.700, 49.113], ["M6", 13.500, 49.113], ["M6", 24.300, 49.113], ["M6", 35.100, 49.113], ["M6", 45.900, 49.113], ["M6", 56.700, 49.113], ["M6", 67.500, 49.113], ["M6", 78.300, 49.113], ["M6", 89.100, 49.113], ["M6", 99.900, 49.113], ["M6", 110.700, 49.113], ["M6", 121.500, 49.113], ["M6", 132.300, 49.113], ["M6", 143.100, 49.113],
  ["M6", 2.700, 54.513], ["M6", 13.500, 54.513], ["M6", 24.300, 54.513], ["M6", 35.100, 54.513], ["M6", 45.900, 54.513], ["M6", 56.700, 54.513], ["M6", 67.500, 54.513], ["M6", 78.300, 54.513], ["M6", 89.100, 54.513], ["M6", 99.900, 54.513], ["M6", 110.700, 54.513], ["M6", 121.500, 54.513], ["M6", 132.300, 54.513], ["M6", 143.100, 54.513],
  ["M6", 2.700, 59.913], ["M6", 13.500, 59.913], ["M6", 24.300, 59.913], ["M6", 35.100, 59.913], ["M6", 45.900, 59.913], ["M6", 56.700, 59.913], ["M6", 67.500, 59.913], ["M6", 78.300, 59.913], ["M6", 89.100, 59.913], ["M6", 99.900, 59.913], ["M6", 110.700, 59.913], ["M6", 121.500, 59.913], ["M6", 132.300, 59.913], ["M6", 143.100, 59.913],
  ["M6", 2.700, 65.313], ["M6", 13.500, 65.313], ["M6", 24.300, 65.313], ["M6", 35.100, 65.313], ["M6", 45.900, 65.313], ["M6", 56.700, 65.313], ["M6", 67.500, 65.313], ["M6", 78.300, 65.313], ["M6", 89.100, 65.313], ["M6", 99.900, 65.313], ["M6", 110.700, 65.313], ["M6", 121.500, 65.313], ["M6", 132.300, 65.313], ["M6", 143.100, 65.313],
  ["M6", 2.700, 70.713], ["M6", 13.500, 70.713], ["M6", 24.300, 70.713], ["M6", 35.100, 70.713], ["M6", 45.900, 70.713], ["M6", 56.700, 70.713], ["M6", 67.500, 70.713], ["M6", 78.300, 70.713], ["M6", 89.100, 70.713], ["M6", 99.900, 70.713], ["M6", 110.700, 70.713], ["M6", 121.500, 70.713], ["M6", 132.300, 70.713], ["M6", 143.100, 70.713],
  ["M6", 2.700, 76.113], ["M6", 13.500, 76.113], ["M6", 24.300, 76.113], ["M6", 35.100, 76.113], ["M6", 45.900, 76.113], ["M6", 56.700, 76.113], ["M6", 67.500, 76.113], ["M6", 78.300, 76.113], ["M6", 89.100, 76.113], ["M6", 99.900, 76.113], ["M6", 110.700, 76.113], ["M6", 121.500, 76.113], ["M6", 132.300, 76.113], ["M6", 143.100, 76.113],
  ["M6", 2.700, 81.513], ["M6", 13.500, 81.513], ["M6", 24.300, 81.513], ["M6", 35.100, 81.513], ["M6", 45.900, 81.513], ["M6", 56.700, 81.513], ["M6", 67.500, 81.513], ["M6", 78.300, 81.513], ["M6", 89.100, 81.513], ["M6", 99.900, 81.513], ["M6", 110.700, 81.513], ["M6", 121.500, 81.513], ["M6", 132.300, 81.513], ["M6", 143.100, 81.513],
  ["M6", 2.700, 86.913], ["M6", 13.500, 86.913], ["M6", 24.300, 86.913], ["M6", 35.100, 86.913], ["M6", 45.900, 86.913], ["M6", 56.700, 86.913], ["M6", 67.500, 86.913], ["M6", 78.300, 86.913], ["M6", 89.100, 86.913], ["M6", 99.900, 86.913], ["M6", 110.700, 86.913], ["M6", 121.500, 86.913], ["M6", 132.300, 86.913], ["M6", 143.100, 86.913],
  ["M6", 2.700, 92.313], ["M6", 13.500, 92.313], ["M6", 24.300, 92.313], ["M6", 35.100, 92.313], ["M6", 45.900, 92.313], ["M6", 56.700, 92.313], ["M6", 67.500, 92.313], ["M6", 78.300, 92.313], ["M6", 89.100, 92.313], ["M6", 99.900, 92.313], ["M6", 110.700, 92.313], ["M6", 121.500, 92.313], ["M6", 132.300, 92.313], ["M6", 143.100, 92.313],
  ["M6", 2.700, 97.713], ["M6", 13.500, 97.713], ["M6", 24.300, 97.713], ["M6", 35.100, 97.713], ["M6", 45.900, 97.713], ["M6", 56.700, 97.713], ["M6", 67.500, 97.713], ["M6", 78.300, 97.713], ["M6", 89.100, 97.713], ["M6", 99.900, 97.713], ["M6", 110.700, 97.713], ["M6", 121.500, 97.713], ["M6", 132.300, 97.713], ["M6", 143.100, 97.713],
  ["M6", 2.700, 103.113], ["M6", 13.500, 103.113], ["M6", 24.300, 103.113], ["M6", 35.100, 103.113], ["M6", 45.900, 103.113], ["M6", 56.700, 103.113], ["M6", 67.500, 103.113], ["M6", 78.300, 103.113], ["M6", 89.100, 103.113], ["M6", 99.900, 103.113], ["M6", 110.700, 103.113], ["M6", 121.500, 103.113], ["M6", 132.300, 103.113], ["M6", 143.100, 103.113],
  ["M6", 2.700, 108.513], ["M6", 13.500, 108.513], ["M6", 24.300, 108.513], ["M6", 35.100, 108.513], ["M6", 45.900, 108.513], ["M6", 56.700, 108.513], ["M6", 67.500, 108.513], ["M6", 78.300, 108.513], ["M6", 89.100, 108.513], ["M6", 99.900, 108.513], ["M6", 110.700, 108.513], ["M6", 121.500, 108.513], ["M6", 132.300, 108.513], ["M6", 143.100, 108.513],
  ["M6", 2.700, 113.913], ["M6", 13.500, 113.913], ["M6", 24.300, 113.913], ["M6", 35.100, 113.913], ["M6", 45.900, 113.913], ["M6", 56.700, 113.913], ["M6", 67.500, 113.913], ["M6", 78.300, 113.913], ["M6", 89.100, 113.913], ["M6", 99.900, 113.913], ["M6", 110.700, 113.913], ["M6", 121.500, 113.913], ["M6", 132.300, 113.913], ["M6", 143.100, 113.913],
  ["M6", 2.700, 119.313], ["M6", 13.500, 119.313], ["M6", 24.300, 119.313], ["M6", 35.100, 119.313], ["M6", 45.900, 119.313], ["M6", 56.700, 119.313], ["M6", 67.500, 119.313], ["M6", 78.300, 119.313], ["M6", 89.100, 119.313], ["M6", 99.900, 119.313], ["M6", 110.700, 119.313], ["M6", 121.500, 119.313], ["M6", 132.300, 119.313], ["M6", 143.100, 119.313],
  ["M6", 2.700, 124.713], ["M6", 13.500, 124.713], ["M6", 24.300, 124.713], ["M6", 35.100, 124.713], ["M6", 45.900, 124.713], ["M6", 56.700, 124.713], ["M6", 67.500, 124.713], ["M6", 78.300, 124.713], ["M6", 89.100, 124.713], ["M6", 99.900, 124.713], ["M6", 110.700, 124.713], ["M6", 121.500, 124.713], ["M6", 132.300, 124.713], ["M6", 143.100, 124.713],
  ["M6", 2.700, 130.113], ["M6", 13.500, 130.113], ["M6", 24.300, 130.113], ["M6", 35.100, 130.113], ["M6", 45.900, 130.113], ["M6", 56.700, 130.113], ["M6", 67.500, 130.113], ["M6", 78.300, 130.113], ["M6", 89.100, 130.113], ["M6", 99.900, 130.113], ["M6", 110.700, 130.113], ["M6", 121.500, 130.113], ["M6", 132.300, 130.113], ["M6", 143.100, 130.113],
  ["M6", 2.700, 135.513], ["M6", 13.500, 135.513], ["M6", 24.300, 135.513], ["M6", 35.100, 135.513], ["M6", 45.900, 135.513], ["M6", 56.700, 135.513], ["M6", 67.500, 135.513], ["M6", 78.300, 135.513], ["M6", 89.100, 135.513], ["M6", 99.900, 135.513], ["M6", 110.700, 135.513], ["M6", 121.500, 135.513], ["M6", 132.300, 135.513], ["M6", 143.100, 135.513],
  ["M6", 2.700, 140.913], ["M6", 13.500, 140.913], ["M6", 24.300, 140.913], ["M6", 35.100, 140.913], ["M6", 45.900, 140.913], ["M6", 56.700, 140.913], ["M6", 67.500, 140.913], ["M6", 78.300, 140.913], ["M6", 89.100, 140.913], ["M6", 99.900, 140.913], ["M6", 110.700, 140.913], ["M6", 121.500, 140.913], ["M6", 132.300, 140.913], ["M6", 143.100, 140.913],
  ["M6", 2.700, 146.313], ["M6", 13.500, 146.313], ["M6", 24.300, 146.313], ["M6", 35.100, 146.313], ["M6", 45.900, 146.313], ["M6", 56.700, 146.313], ["M6", 67.500, 146.313], ["M6", 78.300, 146.313], ["M6", 89.100, 146.313], ["M6", 99.900, 146.313], ["M6", 110.700, 146.313], ["M6", 121.500, 146.313], ["M6", 132.300, 146.313], ["M6", 143.100, 146.313],
  ["M6", 2.700, 151.713], ["M6", 13.500, 151.713], ["M6", 24.300, 151.713], ["M6", 35.100, 151.713], ["M6", 45.900, 151.713], ["M6", 56.700, 151.713], ["M6", 67.500, 151.713], ["M6", 78.300, 151.713], ["M6", 89.100, 151.713], ["M6", 99.900, 151.713], ["M6", 110.700, 151.713], ["M6", 121.500, 151.713], ["M6", 132.300, 151.713], ["M6", 143.100, 151.713],
  ["M6", 2.700, 157.113], ["M6", 13.500, 157.113], ["M6", 24.300, 157.113], ["M6", 35.100, 157.113], ["M6", 45.900, 157.113], ["M6", 56.700, 157.113], ["M6", 67.500, 157.113], ["M6", 78.300, 157.113], ["M6", 89.100, 157.113], ["M6", 99.900, 157.113], ["M6", 110.700, 157.113], ["M6", 121.500, 157.113], ["M6", 132.300, 157.113], ["M6", 143.100, 157.113],
  ["M6", 2.700, 162.513], ["M6", 13.500, 162.513], ["M6", 24.300, 162.513], ["M6", 35.100, 162.513], ["M6", 45.900, 162.513], ["M6", 56.700, 162.513], ["M6", 67.500, 162.513], ["M6", 78.300, 162.513], ["M6", 89.100, 162.513], ["M6", 99.900, 162.513], ["M6", 110.700, 162.513], ["M6", 121.500, 162.513], ["M6", 132.300, 162.513], ["M6", 143.100, 162.513],
  ["M6", 2.700, 167.913], ["M6", 13.500, 167.913], ["M6", 24.300, 167.913], ["M6", 35.100, 167.913], ["M6", 45.900, 167.913], ["M6", 56.700, 167.913], ["M6", 67.500, 167.913], ["M6", 78.300, 167.913], ["M6", 89.100, 167.913], ["M6", 99.900, 167.913], ["M6", 110.700, 167.913], ["M6", 121.500, 167.913], ["M6", 132.300, 167.913], ["M6", 143.100, 167.913],
  ["M6", 2.700, 173.313], ["M6", 13.500, 173.313], ["M6", 24.300, 173.313], ["M6", 35.100, 173.313], ["M6", 45.900, 173.313], ["M6", 56.700, 173.313], ["M6", 67.500, 173.313], ["M6", 78.300, 173.313], ["M6", 89.100, 173.313], ["M6", 99.900, 173.313], ["M6", 110.700, 173.313], ["M6", 121.500, 173.313], ["M6", 132.300, 173.313], ["M6", 143.100, 173.313],
  ["M6", 2.700, 178.713], ["M6", 13.500, 178.713], ["M6", 24.300, 178.713], ["M6", 35.100, 178.713], ["M6", 45.900, 178.713], ["M6", 56.700, 178.713], ["M6", 67.500, 178.713], ["M6", 78.300, 178.713], ["M6", 89.100, 178.713], ["M6", 99.900, 178.713], ["M6", 110.700, 178.713], ["M6", 121.500, 178.713], ["M6", 132.300, 178.713], ["M6", 143.100, 178.713],
  ["M6", 2.700, 184.113], ["M6", 13.500, 184.113], ["M6", 24.300, 184.113], ["M6", 35.100, 184.113], ["M6", 45.900, 184.113], ["M6", 56.700, 184.113], ["M6", 67.500, 184.113], ["M6", 78.300, 184.113], ["M6", 89.100, 184.113], ["M6", 99.900, 184.113], ["M6", 110.700, 184.113], ["M6", 121.500, 184.113], ["M6", 132.300, 184.113], ["M6", 143.100, 184.113],
  ["M6", 2.700, 189.513], ["M6", 13.500, 189.513], ["M6", 24.300, 189.513], ["M6", 35.100, 189.513], ["M6", 45.900, 189.513], ["M6", 56.700, 189.513], ["M6", 67.500, 189.513], ["M6", 78.300, 189.513], ["M6", 89.100, 189.513], ["M6", 99.900, 189.513], ["M6", 110.700, 189.513], ["M6", 121.500, 189.513], ["M6", 132.300, 189.513], ["M6", 143.100, 189.513],
  ["M6", 2.700, 194.913], ["M6", 13.500, 194.913], ["M6", 24.300, 194.913], ["M6", 35.100, 194.913], ["M6", 45.900, 194.913], ["M6", 56.700, 194.913], ["M6", 67.500, 194.913], ["M6", 78.300, 194.913], ["M6", 89.100, 194.913], ["M6", 99.900, 194.913], ["M6", 110.700, 194.913], ["M6", 121.500, 194.913], ["M6", 132.300, 194.913], ["M6", 143.100, 194.913],
  ["M6", 2.700, 200.313], ["M6", 13.500, 200.313], ["M6", 24.300, 200.313], ["M6", 35.100, 200.313], ["M6", 45.900, 200.313], ["M6", 56.700, 200.313], ["M6", 67.500, 200.313], ["M6", 78.300, 200.313], ["M6", 89.100, 200.313], ["M6", 99.900, 200.313], ["M6", 110.700, 200.313], ["M6", 121.500, 200.313], ["M6", 132.300, 200.313], ["M6", 143.100, 200.313],
  ["M6", 2.700, 205.713], ["M6", 13.500, 205.713], ["M6", 24.300, 205.713], ["M6", 35.100, 205.713], ["M6", 45.900, 205.713], ["M6", 56.700, 205.713], ["M6", 67.500, 205.713], ["M6", 78.300, 205.713], ["M6", 89.100, 205.713], ["M6", 99.900, 205.713], ["M6", 110.700, 205.713], ["M6", 121.500, 205.713], ["M6", 132.300, 205.713], ["M6", 143.100, 205.713],
]
