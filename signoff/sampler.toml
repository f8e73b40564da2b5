include = ["signoff/sampler.limits.toml", "signoff/sampler_bumps.toml"]
design = "design.json"

[vars]
part_views = "build/filter_part"
part_gds = "build/filter_part/results/asap7/filter_part/base/6_final.gds"
top_results = "build/sampler/results/asap7/sampler/base"

[files]
synth = "$top_results/1_2_yosys.v"
odb = "$top_results/6_final.odb"
gds = "$top_results/6_final.gds"

# MACROS
# The memories' views carry no power of their own, since sign-off adds each
# instance's stated figure. Their timing is the kit's typical view.
[[macro]]
name = "filter_part"
lef = "$part_views/filter_part.lef"
gds = "$part_gds"
lib = { slow = "$part_views/filter_part_slow.lib", typical = "$part_views/filter_part_typical.lib", fast = "$part_views/filter_part_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = { slow = "build/power_views/fakeram_256x64.lib", typical = "build/power_views/fakeram_256x64.lib", fast = "build/power_views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
lib = { slow = "build/power_views/fakeram7_128x64.lib", typical = "build/power_views/fakeram7_128x64.lib", fast = "build/power_views/fakeram7_128x64.lib" }

# PORT BUDGETS
# The reverse handshakes and the added status outputs take the budget of the
# link they travel with. The scan ports get 30% of the period of their clock.
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "req_issued"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "fill_ready"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# MODES
[[mode]]
name = "func"
sdc = ["flow/sampler/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sampler/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_gray", "u_fill_fifo.rd_gray", "u_fill_fifo.core_alive"]
reason = "the fill FIFO's Gray pointers and the core's out-of-reset level, each into a two-stage sync_cell of the other domain"

# The top bit of a Gray count equals that of its binary count, so synthesis
# keeps one register for both and the pointers' top bits leave from these.
[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.wr_ptr", "u_fill_fifo.rd_ptr"]
reason = "the Gray pointers' top bits, which synthesis keeps in the binary pointers' top registers"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.storage[*].word"]
reason = "the eight FIFO entries, each written in the fill domain through its own clock gate and copied through the head mux into the head register, whose clock gate opens only once the synchronized write pointer shows the entry"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fill_n"]
modes = ["func"]
reason = "both reset inputs assert asynchronously and release through the reset_sync of each domain"

# SCAN
# Chains 0 to 3 run through the partitions in the RTL, where scan_out[0] to
# scan_out[3] come from u_part3. After layout each of them ends in a segment
# of the top's own flops, so those outputs come from a top flop.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[4]", "scan_in[5]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
         "scan_out[4]", "scan_out[5]"]
stage = "layout"
reason = "the flow swaps the top's flops, all but those of the synchronizers, for scan flops, stitches chains 4 (core) and 5 (fill) between their ports, and appends a tail segment of top core flops to each of chains 0 to 3 between u_part3's scan output and scan_out[0] to scan_out[3], which the RTL drives from u_part3"

# FILL PORT AT ONE BEAT A FILL CLOCK
# The lowest of the eight fill windows of the misses run, free and replacing
# tap tiles at the four phases of clk_fill against clk_core, and the pixel
# rate of the miss stream, as the fill FIFO depth sets them.
[[goal]]
figure = "bench_fill_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_miss_pixels_per_kcycle"
min = 450

# FAULTS
# The routed database is named with make -o, so that make never tries to
# remake it from the earlier stages, which a fault's copy of the build lacks.
# The floorplan and scan check and the scan shift simulation trace the
# partitions' chains in the partition's database, which this run reads
# nowhere else.
[[fault]]
name = "cut_scan_chain_floorplan"
build = "openroad -python -exit -no_splash tests/faults/cut_scan_chain.py build/sampler/results/asap7/sampler/base/6_final.odb --chain 4"
command = "make -o build/sampler/results/asap7/sampler/base/6_final.odb check-floorplan-sampler SAMPLER_CHECK_DB=build/sampler/results/asap7/sampler/base/6_final.odb"
says = "FAIL scan chains stitched"
release = true
needs = ["build/filter_part/results/asap7/filter_part/base/6_final.odb"]

# One flop of chain 1's tail segment moved into chain 0's: 2,993 against
# 2,991 flops.
[[fault]]
name = "moved_scan_flop_balance"
build = "openroad -python -exit -no_splash tests/faults/move_scan_flop.py build/sampler/results/asap7/sampler/base/6_final.odb --source 1 --target 0"
command = "make -o build/sampler/results/asap7/sampler/base/6_final.odb check-floorplan-sampler SAMPLER_CHECK_DB=build/sampler/results/asap7/sampler/base/6_final.odb"
says = "FAIL scan chain balance"
release = true
needs = ["build/filter_part/results/asap7/filter_part/base/6_final.odb"]

# Chain 0 cut halfway along its top segment, behind the four partitions.
[[fault]]
name = "cut_scan_chain_shift"
build = "openroad -python -exit -no_splash tests/faults/cut_scan_chain.py build/sampler/results/asap7/sampler/base/6_final.odb --chain 0"
command = "make scan-sim-sampler SAMPLER_SCAN_DB=build/sampler/results/asap7/sampler/base/6_final.odb"
says = "FAIL chain 0 (clk_core, scan_in[0] to scan_out[0]): no length"
release = true
needs = ["build/filter_part/results/asap7/filter_part/base/6_final.odb"]

[[fault]]
patch = "tests/faults/request_count_no_reset.patch"
command = "make xsim"
says = "unknown control outputs"

[[fault]]
patch = "tests/faults/fifo_seven_entries.patch"
command = "make fifo-round-trip"
says = "FAIL fifo round trip"

[[fault]]
name = "partition_spef_truncated"
build = "python3 tests/faults/strip_spef.py build/filter_part/results/asap7/filter_part/base/6_final.spef"
command = "FLAT_MODE=func FLAT_CORNER=slow make flat-timing"
says = "drivers with loads lack parasitics"
release = true
needs = [
  "build/filter_part/results/asap7/filter_part/base/6_final.v",
  "build/filter_part/results/asap7/filter_part/base/6_final.spef",
  "build/sampler/results/asap7/sampler/base/6_final.v",
  "build/sampler/results/asap7/sampler/base/6_final.spef",
  "build/platform/asap7/lib/NLDM/*_SS_nldm_*",
]

[[fault]]
patch = "tests/faults/core_period_cut.patch"
command = "FLAT_MODE=func FLAT_CORNER=slow make flat-timing"
says = "FAIL func slow: setup WNS -"
release = true

[[fault]]
patch = "tests/faults/scan_in_delay_dropped.patch"
command = "FLAT_MODE=shift FLAT_CORNER=slow make flat-timing"
says = "unconstrained, none allowed"
release = true
needs = [
  "build/filter_part/results/asap7/filter_part/base/6_final.v",
  "build/filter_part/results/asap7/filter_part/base/6_final.spef",
  "build/sampler/results/asap7/sampler/base/6_final.v",
  "build/sampler/results/asap7/sampler/base/6_final.spef",
  "build/platform/asap7/lib/NLDM/*_SS_nldm_*",
]

[[fault]]
name = "wide_partition_channel"
build = "openroad -python -exit -no_splash tests/faults/widen_channel.py build/sampler/results/asap7/sampler/base/6_final.odb"
command = "make check-targets"
says = "FAIL sampler channels between partitions"
release = true
needs = [
  "build/filter_part/results/asap7/filter_part/base/1_2_yosys.v",
  "build/filter_part/results/asap7/filter_part/base/6_final.odb",
]
