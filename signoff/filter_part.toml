include = "signoff/filter_part.limits.toml"
design = "designs/filter_part.json"

[files]
synth = "build/filter_part/results/asap7/filter_part/base/1_2_yosys.v"
odb = "build/filter_part/results/asap7/filter_part/base/6_final.odb"
gds = "build/filter_part/results/asap7/filter_part/base/6_final.gds"

# MACROS
# The memories' views carry no power of their own, since sign-off adds each
# instance's stated figure. Their timing is the kit's typical view.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { slow = "build/power_views/fakeram7_128x64.lib", typical = "build/power_views/fakeram7_128x64.lib", fast = "build/power_views/fakeram7_128x64.lib" }

# The top's guide cache, simulated by the top's bench around the partition.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/power_views/fakeram_256x64.lib", typical = "build/power_views/fakeram_256x64.lib", fast = "build/power_views/fakeram_256x64.lib" }

# PARTITION BENCH
# Drives the partition's own ports with masks and phases that the top never
# sends, next to the top's bench at dut.u_part0.
[[extra_bench]]
top = "filter_part_tb"
files = ["tb/filter_part_tb.sv"]
plusargs = ["+test=part_nearest", "+test=part_traffic", "+test=part_stalls", "+test=part_stalls +seed=2",
            "+test=part_reset"]

# PORT BUDGETS
# Every port is registered on both sides of the boundary and gets half the
# period of its mode against the mean clock arrival.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
against = "mean"

# MODES
[[mode]]
name = "func"
sdc = ["flow/filter_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/filter_part/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop after synthesis and stitches four chains from scan_in to scan_out, which the RTL leaves unread and tied low"

# FAULTS
# The routed database is named with make -o, so that make never tries to
# remake it from the earlier stages, which a fault's copy of the build lacks.
[[fault]]
name = "cut_scan_chain_floorplan"
build = "openroad -python -exit -no_splash tests/faults/cut_scan_chain.py build/filter_part/results/asap7/filter_part/base/6_final.odb"
command = "make -o build/filter_part/results/asap7/filter_part/base/6_final.odb check-floorplan-filter_part FILTER_PART_CHECK_DB=build/filter_part/results/asap7/filter_part/base/6_final.odb"
says = "FAIL scan chains stitched"
release = true

[[fault]]
name = "cut_scan_chain_shift"
build = "openroad -python -exit -no_splash tests/faults/cut_scan_chain.py build/filter_part/results/asap7/filter_part/base/6_final.odb"
command = "make scan-sim-filter_part FILTER_PART_SCAN_DB=build/filter_part/results/asap7/filter_part/base/6_final.odb"
says = "FAIL chain 0 (clk_core, scan_in[0] to scan_out[0]): no length"
release = true

[[fault]]
name = "withdrawn_tap_macro"
build = "python3 tests/faults/withdrawn_instance.py build/filter_part/results/asap7/filter_part/base/1_2_yosys.v"
command = "make check-withdrawn"
says = "1 name fakeram_256x128"
