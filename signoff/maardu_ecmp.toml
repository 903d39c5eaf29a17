# Sign-off configuration of the flat block; the specification's limits come from the locked file.
include = ["signoff/maardu_ecmp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

# The layout's folder; another run's layout is judged with -D layout=build/flow-rNN
[vars]
layout = "build/flow"

[files]
synth = "build/synth/maardu_ecmp.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The project's models replace a word on a write; the timing and layout views are the kit's.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Reads and a write under traffic that repeats one member word and one group word, timed
# against the same packets with idle lanes. The bench check runs only design.json's bench,
# whose top is locked; this one counts in the coverage and mutants checks.
[[extra_bench]]
top = "maardu_ecmp_hold_tb"
files = ["tb/ecmp_model_pkg.sv", "tb/ecmp_driver_pkg.sv", "tb/hold/maardu_ecmp_hold_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Locator enables after a second reset, the lowest of two matching blocks, and each MF and
# fragment offset bit of an IPv4 header alone
[[extra_bench]]
top = "maardu_ecmp_locator_tb"
files = ["tb/ecmp_model_pkg.sv", "tb/ecmp_driver_pkg.sv", "tb/locator/maardu_ecmp_locator_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

# Reads and writes of member copies under traffic that leaves each bank group one free slot
# in four, and the word hold filled by the lookup at a drain edge
[[extra_bench]]
top = "maardu_ecmp_access_tb"
files = ["tb/ecmp_model_pkg.sv", "tb/ecmp_driver_pkg.sv", "tb/access/maardu_ecmp_access_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement; the RTL ties scan_out low"

# Bytes 4 and 5 of each lane's 48 header bytes lie in no field of the key, so their pins
# have no load (interface specification, Ports).
[[allow]]
what = "unread_input"
names = [
  "hdr_bytes[336]", "hdr_bytes[337]", "hdr_bytes[338]", "hdr_bytes[339]", "hdr_bytes[340]", "hdr_bytes[341]", "hdr_bytes[342]", "hdr_bytes[343]",
  "hdr_bytes[344]", "hdr_bytes[345]", "hdr_bytes[346]", "hdr_bytes[347]", "hdr_bytes[348]", "hdr_bytes[349]", "hdr_bytes[350]", "hdr_bytes[351]",
  "hdr_bytes[720]", "hdr_bytes[721]", "hdr_bytes[722]", "hdr_bytes[723]", "hdr_bytes[724]", "hdr_bytes[725]", "hdr_bytes[726]", "hdr_bytes[727]",
  "hdr_bytes[728]", "hdr_bytes[729]", "hdr_bytes[730]", "hdr_bytes[731]", "hdr_bytes[732]", "hdr_bytes[733]", "hdr_bytes[734]", "hdr_bytes[735]",
  "hdr_bytes[1104]", "hdr_bytes[1105]", "hdr_bytes[1106]", "hdr_bytes[1107]", "hdr_bytes[1108]", "hdr_bytes[1109]", "hdr_bytes[1110]", "hdr_bytes[1111]",
  "hdr_bytes[1112]", "hdr_bytes[1113]", "hdr_bytes[1114]", "hdr_bytes[1115]", "hdr_bytes[1116]", "hdr_bytes[1117]", "hdr_bytes[1118]", "hdr_bytes[1119]",
  "hdr_bytes[1488]", "hdr_bytes[1489]", "hdr_bytes[1490]", "hdr_bytes[1491]", "hdr_bytes[1492]", "hdr_bytes[1493]", "hdr_bytes[1494]", "hdr_bytes[1495]",
  "hdr_bytes[1496]", "hdr_bytes[1497]", "hdr_bytes[1498]", "hdr_bytes[1499]", "hdr_bytes[1500]", "hdr_bytes[1501]", "hdr_bytes[1502]", "hdr_bytes[1503]"
]
reason = "bytes 4 and 5 of each lane's 48 header bytes lie in no field of the flow key"

# Hand-off views that are committed, each against the one that make handoff just built
[[rebuilt]]
committed = "handoff/pin_order.csv"
built = "build/handoff/pin_order.csv"

[[rebuilt]]
committed = "handoff/func.sdc"
built = "build/handoff/func.sdc"

[[rebuilt]]
committed = "handoff/shift.sdc"
built = "build/handoff/shift.sdc"
