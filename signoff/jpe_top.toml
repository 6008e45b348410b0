# Dottyback-JPE top level

include = ["signoff/jpe_top.limits.toml", "signoff/jpe_top.bumps.toml"]
design = "designs/jpe_top.json"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

# Engine partition, hardened once and placed for every engine slot.
# Its abstract and timing views are written from the engine's own layout,
# each corner in a session of its own and without input drivers.
[[macro]]
name = "jpe_engine"
lef = "build/jpe_top/views/jpe_engine.lef"
gds = "build/jpe_engine/8_final.gds"
lib = { slow = "build/jpe_top/views/jpe_engine_ss.lib", typical = "build/jpe_top/views/jpe_engine_tt.lib", fast = "build/jpe_top/views/jpe_engine_ff.lib" }

# Macros inside the engine, with the project's own models
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, "jpe_engine/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and each chain is stitched by place through its engine after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain has a lockup latch where it passes from the core tree to the fabric tree and ahead of each engine's chain"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the slave decodes only haddr[11:0] of its 4 KB region; the system decoder selects it with hsel"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "AHB-Lite slaves take every transfer with htrans[1] set alike, and the registers neither depend on burst type, protection nor locking"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stages", "u_reset_pipeline.stages[0]", "u_stream_in_reset_sync.stages", "u_stream_out_reset_sync.stages"]
modes = ["func", "bist"]
reason = "asserted at any time and released through the core reset synchronizer, two core clock edges, whose output only the reset pipeline's first flop samples; each stream port's own synchronizer gates only its ready or valid pin"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode passes rst_n around its synchronizer, so that scan controls the core reset directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously; chip integration asserts trst_n at power-up and releases it with tms high, so that the TAP stays in Test-Logic-Reset"

# Levels between the core, fabric and test clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_prog_cdc.request", "u_ahb_regs.hold", "u_tap.mbist_run"]
reason = "program request, dispatch hold and BIST request levels, two flops each into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_prog_cdc.acknowledge", "u_dispatch.prog_valid", "u_dispatch.load_open", "u_dispatch.idle", "u_bist_cdc.bist_block", "u_bist_cdc.bist_ended", "u_bist_cdc.done"]
reason = "program acknowledge and core status levels, two flops each into the fabric or test clock"

# Held data, read after a synchronized level
[[crossing]]
scheme = "qualified"
from = ["u_prog_cdc.hold_word", "u_prog_cdc.hold_index", "u_prog_cdc.hold_step", "u_prog_cdc.hold_commit"]
reason = "loaded a fabric cycle before the request rises and held until the acknowledge; the core copies them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_prog_cdc.refuse"]
reason = "set with the acknowledge and held until the request falls; the fabric reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist_cdc.fail_held"]
reason = "loaded when BIST ends and held while done is high; the TAP captures them only behind the synchronized done"

# Power and IR activity from the steady window of the peak-load run
[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[files]
synth = "build/jpe_top/synth/jpe_top.v"
def = "build/jpe_top/7_eco.def"
gds = "build/jpe_top/7_eco.gds"
