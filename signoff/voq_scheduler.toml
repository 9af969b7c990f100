include = ["signoff/voq_scheduler.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
flow = "build/flow"
handoff = "build/handoff"

[files]
synth = "$flow/1_synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/voq_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_scheduler_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_credit_data[11]", "fab_credit_data[12]", "fab_credit_data[13]", "fab_credit_data[14]", "fab_credit_data[15]"]
reason = "bits 15:11 of a credit grant are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["qm_head_data[25]", "qm_head_data[26]", "qm_head_data[27]", "qm_head_data[28]", "qm_head_data[29]", "qm_head_data[30]", "qm_head_data[31]"]
reason = "bits 31:25 of a head return are ignored by the interface"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous pin resets, each through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["credit_sync.write_gray", "credit_sync.read_gray"]
reason = "Gray-coded pointers of the credit FIFO, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["credit_sync.reset_request", "credit_sync.fabric_reset_seen"]
reason = "fabric reset request and its answer, the two halves of the reset handshake"

[[crossing]]
scheme = "qualified"
from = ["credit_sync.storage"]
reason = "FIFO words, read only after the synchronized write pointer shows them written"

# COMMITTED VIEWS
[[rebuilt]]
committed = "views/voq_scheduler.lef"
built = "$handoff/voq_scheduler.lef"

[[rebuilt]]
committed = "views/voq_scheduler_SS.lib"
built = "$handoff/voq_scheduler_SS.lib"

[[rebuilt]]
committed = "views/voq_scheduler_TT.lib"
built = "$handoff/voq_scheduler_TT.lib"

[[rebuilt]]
committed = "views/voq_scheduler_FF.lib"
built = "$handoff/voq_scheduler_FF.lib"

[[rebuilt]]
committed = "views/voq_scheduler_pins.txt"
built = "$handoff/voq_scheduler_pins.txt"
