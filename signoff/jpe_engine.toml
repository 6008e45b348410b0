# Dottyback-JPE engine partition

include = "signoff/jpe_engine.limits.toml"
design = "designs/jpe_engine.json"

[[mode]]
name = "func"
sdc = ["constraints/engine/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine/shift.sdc"]

# Port budgets
#
# Every engine port is registered at the pin, so a budget is the share of
# the 714 ps core period that the top spends between its own flop and the
# engine pin. The rest covers the engine's port buffer, the wire to its pin
# flop and that flop's setup, less the 20 ps setup uncertainty.
#
# The input trunk and the result bus run between the engine pins and the
# top's broadcast and collect pipelines in the spines, crossing a 12 um
# channel and up to the 40 um width of the horizontal spine. Half the
# period, 357 ps, covers a top flop's clock-to-output of about 50 ps and
# such a route of up to about 150 um with repeaters, and still leaves the
# engine 337 ps, several times what a pin flop needs.
#
# The credits are single wires that the top registers in the channel beside
# each engine before dispatch and collect use them, so the route outside is
# short. A share of 35%, 250 ps, is enough there.
#
# BIST start, done and fail flags, and the reset from the last stage of
# the top's reset pipeline, get half the period like the trunk.
#
# The scan and test pins get 40%, 286 ps in functional mode and 4 ns on the
# 10 ns test clock in shift, the same share as the top's scan ports.

[[timing.port]]
name = ["in_data*", "in_bytes*", "in_valid", "in_last", "in_prog", "in_prog_addr*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["res_data*", "res_column*", "res_null", "res_last", "res_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["res_credit"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2499]

[[timing.port]]
name = ["in_credit"]
modes = ["func", "bist"]
output_ns = [0.0, 0.2499]

[[timing.port]]
name = ["bist_start", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.357]

[[timing.port]]
name = ["bist_done", "bist_fail*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.2856]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.2856]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top drives each engine input from a repeater, and each engine output
# sees about 50 um of channel wire and the next repeater's input.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Macros with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched by place after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch ahead of its scan_out pin"

# Power and IR activity from the steady window of the peak-load run
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[files]
synth = "build/jpe_engine/synth/jpe_engine.v"
def = "build/jpe_engine/8_final.def"
gds = "build/jpe_engine/8_final.gds"
